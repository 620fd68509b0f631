# Functional ECO on the routed base layout

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]

set base_db $::env(ECO_BASE_DB)
set base_spef $::env(ECO_BASE_SPEF)
set cone_file $::env(ECO_CONES)
set start_time [clock seconds]

# Read the base layout at both corners
define_corners slow fast
foreach lib $liberty_files {
    read_liberty -corner slow $lib
}
foreach lib $fast_liberty_files {
    read_liberty -corner fast $lib
}
read_db $base_db
set_dont_use $dont_use_cells
read_constraints_after_tree
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time the base on its own parasitics
read_spef $base_spef
report_slack eco_base

# Record every cell's master and place
# The summary compares against these to count moved and resized cells.
set base_cells [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
}

# Index the registers by their RTL name
# Names in the database escape brackets and keep the synthesis suffix
# (u_unit.count\[3\]$_SDFF_PP0_ is register u_unit.count[3]).
set registers [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
        set name [string map {\\ {}} [$inst getName]]
        dict set registers [lindex [split $name "\$"] 0] $inst
    }
}
puts "eco: [dict size $registers] registers in the base"

proc register_inst {name} {
    if {![dict exists $::registers $name]} {
        error "eco: register $name is not in the base layout"
    }
    return [dict get $::registers $name]
}

# Read the cones
source $cone_file
puts "eco: [llength $eco_cells] cells to copy from $cone_file"

# Start an incremental route before any edit
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -start_incremental

# Nets whose pins change, and cells placed near them
set touched_nets [dict create]
set anchors [dict create]

proc touch {net} {
    dict set ::touched_nets [$net getName] 1
}

proc anchor {net_name inst} {
    set box [$inst getBBox]
    dict lappend ::anchors $net_name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the base nets that feed the cones
set eco_nets [dict create]
foreach input $eco_inputs {
    lassign $input net_name kind source pin
    switch $kind {
        register {
            set inst [register_inst $source]
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                error "eco: $source/$pin drives no net"
            }
        }
        port {
            set bterm [$block findBTerm $source]
            if {$bterm eq "NULL" || [set net [$bterm getNet]] eq "NULL"} {
                error "eco: port $source is not in the base layout"
            }
        }
        cell {
            set inst [$block findInst $source]
            if {$inst eq "NULL" || [set net [[$inst findITerm $pin] getNet]] eq "NULL"} {
                error "eco: $source/$pin is not in the base layout"
            }
        }
        default {
            error "eco: cone input $net_name comes from $kind"
        }
    }
    dict set eco_nets $net_name $net
    if {$kind ne "port"} {
        anchor $net_name $inst
    }
}

# Create the cone's own nets
set new_nets [list]
foreach cell $eco_cells {
    lassign $cell inst_name master_name pins
    if {[$block findInst $inst_name] ne "NULL"} {
        error "eco: cell $inst_name is already in the base layout"
    }
    foreach {pin net_name} $pins {
        if {![dict exists $eco_nets $net_name]} {
            if {[$block findNet $net_name] ne "NULL"} {
                error "eco: net $net_name is already in the base layout"
            }
            dict set eco_nets $net_name [odb::dbNet_create $block $net_name]
            lappend new_nets $net_name
        }
    }
}

# Move the readers of replaced register outputs
# Readers behind buffers and inverters move too, with the polarity that they
# see. Scan inputs stay on the register, because shift must still pass the
# register itself.
set moved_readers 0
set bypassed [list]
proc move_readers {net inverted net_name inverted_name} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
            continue
        }
        if {[string match BUF* $master_name] || [string match INV* $master_name]} {
            set output [[$inst findITerm Y] getNet]
            set flip [string match INV* $master_name]
            lappend ::bypassed $inst
            move_readers $output [expr {$inverted ^ $flip}] $net_name $inverted_name
            continue
        }
        set target [expr {$inverted ? $net_name : $inverted_name}]
        touch $net
        $iterm disconnect
        $iterm connect [dict get $::eco_nets $target]
        anchor $target $inst
        incr ::moved_readers
        puts "eco: $master_name [$inst getName]/$pin reads [expr {$inverted ? "" : "~"}]$net_name"
    }
}

foreach swap $eco_output_swaps {
    lassign $swap register pin net_name inverted_name
    set net [[[register_inst $register] findITerm $pin] getNet]
    move_readers $net 0 $net_name $inverted_name
}
puts "eco: $moved_readers readers moved to the new register outputs"

# Take the register inputs off their base logic
set old_drivers $bypassed
foreach target $eco_register_inputs {
    lassign $target register pin net_name
    set inst [register_inst $register]
    set iterm [$inst findITerm $pin]
    set old_net [$iterm getNet]
    if {$old_net ne "NULL"} {
        touch $old_net
        foreach other [$old_net getITerms] {
            if {[$other isOutputSignal]} {
                lappend old_drivers [$other getInst]
            }
        }
        $iterm disconnect
    }
    $iterm connect [dict get $eco_nets $net_name]
    anchor $net_name $inst
}

# Create the cells
set new_insts [list]
foreach cell $eco_cells {
    lassign $cell inst_name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $inst_name]
    foreach {pin net_name} $pins {
        set net [dict get $eco_nets $net_name]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    lappend new_insts $inst
}
global_connect

# Sweep the dead gates
# A gate is dead once none of its outputs has a reader. Registers, clock
# cells and physical cells stay whatever they drive.
proc is_dead {inst} {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] ni {CORE CORE_TIELOW CORE_TIEHIGH}} {
        return 0
    }
    set outputs 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 0
        }
        if {![$iterm isOutputSignal]} {
            continue
        }
        incr outputs
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]] > 0} {
            return 0
        }
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
                return 0
            }
        }
    }
    return [expr {$outputs > 0}]
}

set removed_cells [list]
set pending $old_drivers
while {[llength $pending]} {
    set inst [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[lsearch -exact $removed_cells $inst] >= 0 || ![is_dead $inst]} {
        continue
    }
    set input_nets [list]
    set output_nets [list]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            lappend output_nets $net
        } else {
            lappend input_nets $net
        }
    }
    puts "eco: removing [[$inst getMaster] getName] [$inst getName]"
    lappend removed_cells $inst
    odb::dbInst_destroy $inst
    foreach net $output_nets {
        dict unset touched_nets [$net getName]
        odb::dbNet_destroy $net
    }
    foreach net $input_nets {
        touch $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend pending [$iterm getInst]
            }
        }
    }
}
set removed_count [llength $removed_cells]
puts "eco: $removed_count dead cells removed"

# Place the new cells near what they connect to
# Each cell goes to the mean of its nets' anchors and of the other new cells
# on those nets, found by a few rounds of averaging.
set positions [dict create]
for {set round 0} {$round < 20} {incr round} {
    foreach inst $new_insts {
        set points [list]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set net_name [$net getName]
            if {[dict exists $anchors $net_name]} {
                lappend points {*}[dict get $anchors $net_name]
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst ne $inst && [dict exists $positions $other_inst]} {
                    lappend points [dict get $positions $other_inst]
                }
            }
        }
        if {[llength $points]} {
            set x 0
            set y 0
            foreach point $points {
                set x [expr {$x + [lindex $point 0]}]
                set y [expr {$y + [lindex $point 1]}]
            }
            dict set positions $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
        }
    }
}
foreach inst $new_insts {
    if {![dict exists $positions $inst]} {
        error "eco: [$inst getName] connects to nothing placed"
    }
    lassign [dict get $positions $inst] x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}

# Clear fill around the targets
# Fill does not count as a placed cell, so a window around each target is
# emptied and the gaps that the new cells leave are filled again.
set window_x [expr {round(8.0 * $dbu)}]
set window_y [expr {round(3 * $row_height * $dbu)}]
set bucket [expr {2 * $window_x}]
set windows [dict create]
dict for {inst position} $positions {
    lassign $position x y
    dict lappend windows [expr {$x / $bucket}],[expr {$y / $bucket}] $position
}
set fill_removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        continue
    }
    set box [$inst getBBox]
    set column [expr {[$box xMin] / $bucket}]
    set row [expr {[$box yMin] / $bucket}]
    set hit 0
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key [expr {$column + $dx}],[expr {$row + $dy}]
            if {![dict exists $windows $key]} {
                continue
            }
            foreach position [dict get $windows $key] {
                lassign $position x y
                if {[$box xMax] > $x - $window_x && [$box xMin] < $x + $window_x &&
                    [$box yMax] > $y - $window_y && [$box yMin] < $y + $window_y} {
                    set hit 1
                    break
                }
            }
        }
    }
    if {$hit} {
        odb::dbInst_destroy $inst
        incr fill_removed
    }
}
puts "eco: $fill_removed fill cells cleared around the targets"

# Lock the base for legalization and repair
# Every base cell and all fill are locked until the new cells are legal and
# repaired, and then get their status back, so no base cell moves. Repair
# shifts neighbours of the cells that it sizes unless they are locked.
set held [list]
foreach inst [$block getInsts] {
    if {[dict exists $base_cells [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend held $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}

detailed_placement
set farthest 0.0
foreach inst $new_insts {
    lassign [dict get $positions $inst] x y
    set box [$inst getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
    set farthest [expr {max($farthest, $distance)}]
}
puts [format "eco: new cells legalized, farthest %.2f um from its target" $farthest]

# Repair the new logic alone
# The copied cones come from synthesis without the layout's repair, and the
# counter's carry chain misses the clock as drawn. Every base cell and net is
# dont_touch here, so repair can only size and buffer the new cells. The
# margin asks for the base's own worst setup slack, so that the new paths
# do not become the block's worst. A base net that a new cell taps and that
# then misses its transition limit is opened to buffering in a second pass:
# with the mended RTL a register's QN net reached 337 ps at SS against the
# 320 ps limit. Opening every tapped net let repair buffer 53 of them.
set eco_setup_margin 80
set new_names [lmap inst $new_insts {$inst getName}]
set tapped_nets [list]
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isInputSignal] && ![$net isSpecial] && [lsearch -exact $new_nets [$net getName]] < 0} {
            lappend tapped_nets [$net getName]
        }
    }
}
set tapped_nets [lsort -unique $tapped_nets]
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_cells $new_names]
unset_dont_touch [get_nets $new_nets]
estimate_parasitics -placement
report_slack eco_placed
repair_design
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slow_nets [list]
foreach line [split $slew_report "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
        set pin [get_pins -quiet $pin_name]
        if {$pin ne ""} {
            set net_name [get_full_name [get_nets -of_objects $pin]]
            if {[lsearch -exact $tapped_nets $net_name] >= 0} {
                lappend slow_nets $net_name
            }
        }
    }
}
set slow_nets [lsort -unique $slow_nets]
puts "eco: [llength $tapped_nets] base nets tapped by new cells, [llength $slow_nets] over their transition limit: $slow_nets"
if {[llength $slow_nets] != 0} {
    unset_dont_touch [get_nets $slow_nets]
    repair_design
}
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
report_slack eco_repaired
detailed_placement
foreach {inst status} $held {
    $inst setPlacementStatus $status
}

# Count what repair added
set new_insts [list]
foreach inst [$block getInsts] {
    if {![dict exists $base_cells [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
        lappend new_insts $inst
    }
}
puts "eco: [llength $new_insts] new cells after repair"

# Fill the gaps again
filler_placement -prefix ECO_FILLER_ $fill_cells
global_connect
check_placement

# Reroute the nets whose pins changed
# Nets that repair added have no wires yet and are counted with them.
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && [dict exists $touched_nets [$net getName]]} {
        odb::dbWire_destroy $wire
        set wire NULL
    }
    if {$wire eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr rerouted
    }
}
puts "eco: $rerouted nets to reroute"

# Put the notch obstructions back for routing
# The base layout was routed with them and finished without them.
set notch_box [list [expr {round($notch_x * $dbu) + round(0.1 * $dbu)}] [expr {round($notch_y * $dbu) + round(0.1 * $dbu)}] \
                   [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
set tech [ord::get_db_tech]
foreach layer_name $notch_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$notch_box
}

global_route -end_incremental -congestion_report_file $results_dir/eco_congestion.rpt

# Record the wires of every net before detailed routing
# The router may move wires of untouched nets to make way.
set wire_lengths [dict create]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        dict set wire_lengths [$net getName] [$wire getLength]
    }
}

detailed_route \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer \
    -output_drc $results_dir/eco_route_drc.rpt \
    -verbose 1

set moved_wires 0
dict for {name length} $wire_lengths {
    if {[dict exists $touched_nets $name]} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL" || [set wire [$net getWire]] eq "NULL" || [$wire getLength] != $length} {
        incr moved_wires
    }
}
puts "eco: $moved_wires untouched nets rerouted by the router"

# Check antennas and wiring
set antenna_count [check_antennas -report_file $results_dir/eco_antenna.rpt]
puts "antennas: $antenna_count nets over the ratio"
if {[info exists ::env(POST_DETAIL_ROUTE_TCL)]} {
    source $::env(POST_DETAIL_ROUTE_TCL)
}

# Drop the notch obstructions again
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}

# Check the design rules
drt::check_drc -output_file $results_dir/6_final_drc.rpt
set marker_count 0
set drc_report [open $results_dir/6_final_drc.rpt]
while {[gets $drc_report line] >= 0} {
    if {[string match "violation type:*" $line]} {
        incr marker_count
    }
}
close $drc_report
puts "finish: $marker_count DRC markers"
check_placement

# Count the change against the base
set counts [dict create moved 0 resized 0 removed 0]
dict for {name place} $base_cells {
    lassign $place master_name x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        dict incr counts removed
        continue
    }
    if {[[$inst getMaster] getName] ne $master_name} {
        dict incr counts resized
        puts "eco: resized $name from $master_name to [[$inst getMaster] getName]"
    }
    lassign [$inst getLocation] new_x new_y
    if {$new_x != $x || $new_y != $y} {
        dict incr counts moved
        puts "eco: moved $name by [expr {($new_x - $x) / double($dbu)}] [expr {($new_y - $y) / double($dbu)}] um"
    }
}
puts "eco: [llength $new_insts] cells added, [dict get $counts moved] moved, [dict get $counts resized] resized,\
    [dict get $counts removed] removed, [expr {$rerouted + $moved_wires}] nets rerouted, in [expr {[clock seconds] - $start_time}] s"

save_stage 6_final

# Write the netlist without the physical cells
set physical_cells [list $tap_cell]
foreach cell $fill_cells {
    lappend physical_cells $cell
}
write_verilog -remove_cells $physical_cells $results_dir/6_final.v
write_sdc $results_dir/6_final.sdc

# Extract and time the layout
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/6_final.spef
read_spef $results_dir/6_final.spef
report_slack 6_final
report_clock_tree
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Report the worst paths through the new cells
set eco_pins [get_pins -of_objects [get_cells [lmap inst $new_insts {$inst getName}]]]
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -through $eco_pins -format full_clock_expanded -digits 1
    report_checks -path_delay min -corner $corner -through $eco_pins -format full_clock_expanded -digits 1
}
