# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]

# Cells that pass a clock or a signal straight through
proc is_repeater {master_name} {
    regexp {^(BUF|INV|HB|CKINV)} $master_name
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Follow a net back through repeaters and clock gates to a port or a cell.
# Returns {port NAME} or {cell INSTANCE}.
proc trace_back {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return [list none {}]
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[is_repeater $master_name]} {
            set net [[input_iterm $inst] getNet]
        } elseif {[string match ICG* $master_name]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list cell $inst]
        }
    }
    return [list none {}]
}

proc center_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Sort the flops by clock
set clock_of [dict create]
set flops {clk {} ring_clk {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [trace_back [[$inst findITerm CLK] getNet]] kind source
    if {$kind ne "port" || ![dict exists $flops $source]} {
        error "flop [$inst getName] is clocked by neither clk nor ring_clk"
    }
    dict set clock_of $inst $source
    dict lappend flops $source $inst
}

# Find the first stages of synchronizers
# A flop whose data cone, up to three gates deep, holds an asynchronous reset
# pin or a flop of the other clock must not end a chain. That takes in the
# synchronizers' first stages behind their reset gating, and also the
# registers that capture held data across the clocks. A first stage is
# followed in its chain by its second stage, the one flop of its own clock
# whose data cone holds it.
proc cone_sources {net depth} {
    global clock_of
    set sources {}
    if {$net eq "NULL"} {
        return $sources
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend sources [list port [$bterm getName]]
        }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        return $sources
    }
    set inst [$driver getInst]
    if {[dict exists $clock_of $inst] || [[$inst getMaster] isBlock]} {
        lappend sources [list flop $inst]
    } elseif {$depth > 0} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend sources {*}[cone_sources [$iterm getNet] [expr {$depth - 1}]]
            }
        }
    }
    return $sources
}

set asynchronous_inputs {rst_n ring_rst_n}
set first_stages [dict create]
set fed_by [dict create]
foreach inst [dict keys $clock_of] {
    foreach source [lsort -unique [cone_sources [[$inst findITerm D] getNet] 3]] {
        lassign $source kind item
        if {$kind eq "port" && $item in $asynchronous_inputs} {
            dict set first_stages $inst 1
        } elseif {$kind eq "flop" && [dict exists $clock_of $item]} {
            if {[dict get $clock_of $item] ne [dict get $clock_of $inst]} {
                dict set first_stages $inst 1
            } elseif {$item ne $inst} {
                dict lappend fed_by $item $inst
            }
        }
    }
}
set second_stage [dict create]
foreach inst [dict keys $first_stages] {
    set followers [expr {[dict exists $fed_by $inst] ? [dict get $fed_by $inst] : {}}]
    dict set second_stage $inst [expr {[llength $followers] == 1 ? [lindex $followers 0] : "NULL"}]
}
puts "scan stitch: [llength [dict get $flops clk]] clk flops, [llength [dict get $flops ring_clk]] ring_clk flops, [dict size $second_stage] flops that must not end a chain"

# Order one chain
# The flops of a chain go north along the western half of their group and
# come back south along the eastern half, so that both ends lie near the
# scan pins on the south edge.
proc chain_order {insts} {
    global second_stage
    set placed {}
    foreach inst $insts {
        lappend placed [list $inst {*}[center_of $inst]]
    }
    set placed [lsort -integer -index 1 $placed]
    set half [expr {[llength $placed] / 2}]
    set west [lsort -integer -index 2 [lrange $placed 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $placed $half end]]
    set order {}
    foreach item [concat $west $east] {
        lappend order [lindex $item 0]
    }

    # Put each second stage right behind its first stage
    foreach first [dict keys $second_stage] {
        set second [dict get $second_stage $first]
        if {$second eq "NULL" || [lsearch -exact $order $first] < 0 || [lsearch -exact $order $second] < 0} {
            continue
        }
        set order [lsearch -all -inline -not -exact $order $second]
        set order [linsert $order [expr {[lsearch -exact $order $first] + 1}] $second]
    }

    # End on a flop that is no first stage
    if {[dict exists $second_stage [lindex $order end]]} {
        for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
            if {![dict exists $second_stage [lindex $order $index]]} {
                set last [lindex $order $index]
                set order [lreplace $order $index $index]
                lappend order $last
                break
            }
        }
    }
    return $order
}

# Split the clk flops into strips
# The clk flops are cut into strips of equal count from west to east, one
# for each chain but the ring chain.
set clk_chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    if {$chain != $ring_scan_chain} {
        lappend clk_chains $chain
    }
}
set by_x {}
foreach inst [dict get $flops clk] {
    lappend by_x [list $inst [lindex [center_of $inst] 0]]
}
set by_x [lsort -integer -index 1 $by_x]
set strip_count [llength $clk_chains]
set total [llength $by_x]
set chains [dict create]
for {set strip 0} {$strip < $strip_count} {incr strip} {
    set first [expr {$strip * $total / $strip_count}]
    set last [expr {($strip + 1) * $total / $strip_count - 1}]
    set members {}
    foreach item [lrange $by_x $first $last] {
        lappend members [lindex $item 0]
    }
    dict set chains [lindex $clk_chains $strip] [chain_order $members]
}
dict set chains $ring_scan_chain [chain_order [dict get $flops ring_clk]]

# Add a cell at a place
proc add_cell {master_name name location input_net output_net} {
    global block db
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    if {$input_net ne "NULL"} {
        [$inst findITerm A] connect $input_net
    }
    [$inst findITerm Y] connect $output_net
    return $inst
}

proc pin_location {bterm} {
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Stitch the chains
# An odd chain ends in an inverter, so that every chain shifts its data
# unchanged from scan_in to scan_out.
set chain_file [open $results_dir/scan_chains.tsv w]
puts $chain_file "chain\tclock\tposition\tinstance"
dict for {chain order} $chains {
    set clock [dict get $clock_of [lindex $order 0]]

    # Buffer the scan input
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set in_net [$in_port getNet]
    set chain_net [odb::dbNet_create $block "scan_chain_${chain}_in"]
    add_cell $scan_enable_buffer "scan_in_buffer_$chain" [pin_location $in_port] $in_net $chain_net

    # Link the flops
    set position 0
    foreach inst $order {
        [$inst findITerm SI] connect $chain_net
        set output [$inst findITerm QN]
        set chain_net [$output getNet]
        if {$chain_net eq "NULL"} {
            set chain_net [odb::dbNet_create $block "[$inst getName]_scan_out"]
            $output connect $chain_net
        }
        puts $chain_file "$chain\t$clock\t$position\t[$inst getName]"
        incr position
    }

    # Drive the scan output
    # Synthesis drives the tied-off scan outputs through buffers. That buffer
    # is reused, as an inverter where the chain is odd, and any other driver
    # is cut off the port and replaced.
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$out_port getNet]
    set end_master [expr {[llength $order] % 2 ? $scan_inverter : $scan_enable_buffer}]
    set driver [driver_of $out_net]
    if {$driver ne "NULL" && [is_repeater [[[$driver getInst] getMaster] getName]]} {
        set end_cell [$driver getInst]
        [input_iterm $end_cell] disconnect
        $end_cell swapMaster [$db findMaster $end_master]
        [input_iterm $end_cell] connect $chain_net
        $end_cell setLocation {*}[pin_location $out_port]
    } else {
        if {$driver ne "NULL"} {
            $driver disconnect
        }
        add_cell $end_master "scan_out_cell_$chain" [pin_location $out_port] $chain_net $out_net
    }
    puts "scan chain $chain: $clock, [llength $order] flops, ends in [expr {[llength $order] % 2 ? "an inverter" : "a buffer"}]"
}
close $chain_file

# Remove tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}

# Build the scan enable tree
# The loads of scan_en are split in halves, across the longer side each
# time, until each group is small enough for one buffer at its centre. The
# buffers then form the loads of the next level, up to one buffer at the pin.
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
set loads {}
foreach iterm [$enable_net getITerms] {
    lappend loads [list $iterm {*}[center_of [$iterm getInst]]]
}
foreach inst [dict keys $clock_of] {
    set iterm [$inst findITerm SE]
    if {[$iterm getNet] eq "NULL"} {
        lappend loads [list $iterm {*}[center_of $inst]]
    }
}

proc split_groups {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lsort -integer -index 1 $items]
    set ys [lsort -integer -index 2 $items]
    set width [expr {[lindex $xs end 1] - [lindex $xs 0 1]}]
    set height [expr {[lindex $ys end 2] - [lindex $ys 0 2]}]
    set sorted [expr {$width >= $height ? $xs : $ys}]
    set half [expr {[llength $sorted] / 2}]
    concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
           [split_groups [lrange $sorted $half end] $limit]
}

set level 0
while {[llength $loads] > $scan_enable_fanout} {
    incr level
    set next_loads {}
    set index 0
    foreach group [split_groups $loads $scan_enable_fanout] {
        set sum_x 0
        set sum_y 0
        foreach item $group {
            incr sum_x [lindex $item 1]
            incr sum_y [lindex $item 2]
        }
        set center [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
        set net [odb::dbNet_create $block "scan_en_tree_${level}_$index"]
        foreach item $group {
            set iterm [lindex $item 0]
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
            $iterm connect $net
        }
        set buffer [add_cell $scan_enable_buffer "scan_en_buffer_${level}_$index" $center NULL $net]
        lappend next_loads [list [$buffer findITerm A] {*}$center]
        incr index
    }
    puts "scan enable tree: level $level has $index buffers"
    set loads $next_loads
}

# Drive the top of the tree from a buffer at the pin
set root_net [odb::dbNet_create $block scan_en_tree_root]
foreach item $loads {
    set iterm [lindex $item 0]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $root_net
}
add_cell $scan_enable_buffer scan_en_buffer_root [pin_location $enable_port] $enable_net $root_net
