# Spare cells for later metal-only changes
#
# Sourced after global placement. The core is cut into a grid of tiles, and
# each of the spare_clusters tiles that hold the most standard cells gets one
# cluster of spare_cluster_cells beside the median place of its cells, so
# that the spares lie among the logic that a later change would touch. Each
# cluster has a tie-low cell that holds every spare input, the flop's data
# too. The flop's clock pin is on clk, so that the tree builder gives it a
# branch like any register and a later change can use it as it stands.
# Gates and tie cells are held out of repair; the flops stay free here,
# because the tree builder stops on a held register, and are held once the
# tree stands (hold_spare_flops below).

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spare cells: no cell $name in the libraries"
    }
    return $master
}

# Cells of the logic and their places
set cell_places {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    if {[string match TAPCELL* [$master getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    lappend cell_places [list $x $y]
}

# Count them by tile
set core [$block getCoreArea]
set x0 [$core xMin]
set y0 [$core yMin]
set tile_w [expr {([$core xMax] - $x0) / double($spare_tiles)}]
set tile_h [expr {([$core yMax] - $y0) / double($spare_tiles)}]
array set tile_cells {}
foreach place $cell_places {
    lassign $place x y
    set i [expr {min($spare_tiles - 1, int(($x - $x0) / $tile_w))}]
    set j [expr {min($spare_tiles - 1, int(($y - $y0) / $tile_h))}]
    lappend tile_cells($i,$j) $place
}
set ranked {}
foreach key [array names tile_cells] {
    lappend ranked [list $key [llength $tile_cells($key)]]
}
set ranked [lsort -integer -decreasing -index 1 [lsort -index 0 $ranked]]
if {[llength $ranked] < $spare_clusters} {
    error "spare cells: only [llength $ranked] tiles hold logic, $spare_clusters clusters planned"
}

# Build the clusters
set clk_net [$block findNet clk]
if {$clk_net eq "NULL"} {
    error "spare cells: no clk net"
}
set tie_master [spare_master $spare_tie_cell]
set spare_report [open $results_dir/spare_cells.tsv w]
puts $spare_report "# spare cells written by the placement stage: cluster, instance, cell, x and y of the cluster's centre in um"
set spare_gates {}
set spare_flops {}
set spare_ties {}
set cluster 0
foreach entry [lrange $ranked 0 [expr {$spare_clusters - 1}]] {
    set key [lindex $entry 0]
    set xs [lsort -integer [lmap place $tile_cells($key) {lindex $place 0}]]
    set ys [lsort -integer [lmap place $tile_cells($key) {lindex $place 1}]]
    set cx [lindex $xs [expr {[llength $xs] / 2}]]
    set cy [lindex $ys [expr {[llength $ys] / 2}]]

    # The tie cell and its net
    set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tie]
    $tie setLocation $cx $cy
    $tie setPlacementStatus PLACED
    set tie_net [odb::dbNet_create $block spare_${cluster}_tie_lo]
    [$tie findITerm L] connect $tie_net
    lappend spare_ties $tie

    set index 0
    foreach {cell count} $spare_cluster_cells {
        set master [spare_master $cell]
        for {set n 0} {$n < $count} {incr n} {
            set name spare_${cluster}_$index
            set inst [odb::dbInst_create $block $master $name]
            # Spread the cluster over a few rows around its centre
            set dx [expr {round((($index % 6) - 2.5) * 1.0 * $dbu)}]
            set dy [expr {round(((($index / 6) % 3) - 1) * $row_height * $dbu)}]
            $inst setLocation [expr {$cx + $dx}] [expr {$cy + $dy}]
            $inst setPlacementStatus PLACED
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
                    continue
                }
                if {[$mterm getName] eq "CLK"} {
                    $iterm connect $clk_net
                } else {
                    $iterm connect $tie_net
                }
            }
            if {[$master isSequential]} {
                lappend spare_flops $inst
            } else {
                lappend spare_gates $inst
            }
            puts $spare_report [format "%d\t%s\t%s\t%.3f\t%.3f" $cluster $name $cell \
                [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
            incr index
        }
    }
    incr cluster
}
close $spare_report
puts "spare cells: [llength $spare_gates] gates and [llength $spare_flops] flops in $cluster clusters, [llength $spare_ties] tie cells"

# Hold the gates, the tie cells and their nets out of repair
foreach inst [concat $spare_gates $spare_ties] {
    set_dont_touch [get_cells [$inst getName]]
}
foreach tie $spare_ties {
    set_dont_touch [get_nets [[[$tie findITerm L] getNet] getName]]
}
