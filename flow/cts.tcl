# Clock tree and timing repair

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]

read_stage_corners 3_place
read_constraints
set block [ord::get_db_block]

# Take the SRAM clock pins off the clock net
# Left on it, the tree builder gives the 13 macros a subtree of their own
# that arrives well before the registers around them. They are hung on the
# register tree after it is built.
set macro_clock_terms {}
set clk_registers {}
foreach term [[$block findNet clk] getITerms] {
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend macro_clock_terms $term
    } else {
        lappend clk_registers $inst
    }
}
foreach term $macro_clock_terms {
    $term disconnect
}
puts "clock tree: [llength $macro_clock_terms] macro clock pins taken off clk"

# Take the macro clock gates off the clock net
# Where a wrapper gates a macro clock pin, the pin hangs on the output of a
# clock gate whose clock input is on clk. Such gates are found by query:
# the only other pin on the net of a macro pin is a clock gate's output.
# They are taken off clk like the pins themselves, and stand in the place
# of the macro's own buffer once the register tree is built.
set clk_net [$block findNet clk]
set gated_macro_terms {}
set macro_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || ![$term isInputSignal]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set gate [$driver getInst]
        if {[[$gate findITerm CLK] getNet] ne $clk_net} {
            error "clock tree: gate [$gate getName] of [$inst getName] is not on clk"
        }
        if {[llength [$net getITerms]] != 2} {
            error "clock tree: gate [$gate getName] drives more than [$inst getName]/[[$term getMTerm] getName]"
        }
        lappend gated_macro_terms $term
        lappend macro_gates $gate
    }
}
foreach gate $macro_gates {
    [$gate findITerm CLK] disconnect
}
if {[llength $gated_macro_terms] && $macro_gate_cell eq ""} {
    error "clock tree: [llength $gated_macro_terms] gated macro clock pins and no macro_gate_cell"
}
puts "clock tree: [llength $gated_macro_terms] gated macro clock pins, their gates taken off clk"

# Set the trunk layers and wire values
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers
set_wire_rc -clock -layer $clock_wire_layer

# Build the trees
# CTS_ARGS carries the tree builder's own limits on skew and sink slew.
# Registers on port paths must stay near the mean arrival, so the skew must
# be bounded there rather than spent on data paths.
set cts_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$cts_args

# Hang each SRAM on the register tree
# The macro gets a buffer of its own, of the same cell as the leaf buffer
# of the nearest clk register and fed from the same net, so it is clocked
# at the depth of the registers around it. Its 25 fF pin would slow a
# shared leaf net.
proc nearest_register {x y registers} {
    set best {}
    set best_distance 1e18
    foreach inst $registers {
        lassign [$inst getLocation] left bottom
        set distance [expr {abs($left - $x) + abs($bottom - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

set leaf_registers {}
foreach inst $clk_registers {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [string match DFF* $master]} {
        lappend leaf_registers $inst
    }
}

set dbu [$block getDbUnitsPerMicron]

# The claim loop's macros, where the speed grade names them, share the
# register nearest to the middle of their clock pins, so that all their
# clock pins hang on one net behind buffers of one cell.
set loop_terms {}
foreach term $macro_clock_terms {
    if {[lsearch -exact $claim_loop_macros [[$term getInst] getName]] >= 0} {
        lappend loop_terms $term
    }
}
if {[llength $claim_loop_macros] && [llength $loop_terms] == 0} {
    error "clock tree: no clock pin of the claim loop macros $claim_loop_macros"
}
set loop_register {}
if {[llength $loop_terms]} {
    set sum_x 0
    set sum_y 0
    foreach term $loop_terms {
        set pin_box [$term getBBox]
        set sum_x [expr {$sum_x + ([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set sum_y [expr {$sum_y + ([$pin_box yMin] + [$pin_box yMax]) / 2}]
    }
    set loop_register [nearest_register [expr {$sum_x / [llength $loop_terms]}] \
        [expr {$sum_y / [llength $loop_terms]}] $leaf_registers]
    puts "clock tree: [llength $loop_terms] claim loop macro clock pins share the branch of [$loop_register getName]"
}

foreach term $macro_clock_terms {
    set inst [$term getInst]
    set pin_box [$term getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[lsearch -exact $loop_terms $term] >= 0} {
        set register $loop_register
    } else {
        set register [nearest_register $x $y $leaf_registers]
    }
    set leaf_net [[$register findITerm CLK] getNet]
    set leaf_driver [[$leaf_net getFirstOutput] getInst]
    set parent_net [[$leaf_driver findITerm A] getNet]
    $term connect $parent_net
    set pin_name [$inst getName]/[[$term getMTerm] getName]
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    insert_buffer -buffer_cell [[$leaf_driver getMaster] getName] -load_pins [list $pin_name] \
        -location $location -buffer_name clkbuf_macro -net_name clknet_macro
    puts "clock tree: $pin_name beside [$leaf_driver getName] on [$parent_net getName]"
}

# Put each macro clock gate in the place of the macro's own buffer
# The gate takes the clock from the parent net of the nearest register's
# leaf buffer, as the buffer above does, and gets the drive of a clock
# buffer, so that the macro pin's transition and arrival stay as they are
# with the buffer. Sizing and buffering leave the gate and its net alone.
set gate_master [[ord::get_db] findMaster $macro_gate_cell]
if {[llength $gated_macro_terms] && $gate_master eq "NULL"} {
    error "clock tree: no cell $macro_gate_cell"
}
foreach term $gated_macro_terms gate $macro_gates {
    set inst [$term getInst]
    set pin_box [$term getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[lsearch -exact $claim_loop_macros [$inst getName]] >= 0 && $loop_register ne ""} {
        set register $loop_register
    } else {
        set register [nearest_register $x $y $leaf_registers]
    }
    set leaf_net [[$register findITerm CLK] getNet]
    set leaf_driver [[$leaf_net getFirstOutput] getInst]
    set parent_net [[$leaf_driver findITerm A] getNet]
    $gate swapMaster $gate_master
    [$gate findITerm CLK] connect $parent_net
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    set_dont_touch [get_cells [$gate getName]]
    set_dont_touch [get_nets [[$term getNet] getName]]
    puts "clock tree: [$inst getName]/[[$term getMTerm] getName] behind [$gate getName] ($macro_gate_cell) beside [$leaf_driver getName] on [$parent_net getName]"
}

# Hold the spare flops now that the tree stands
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}

# Read the constraints again for the tree
read_constraints_after_tree
estimate_parasitics -placement
report_clock_tree
report_slack 4_1_tree

# Keep the scan enable tree as stitched
# The layout mode leaves scan_en free, so setup repair would take buffers
# out of the tree and move enables onto the functional logic's copies of
# scan_en. Both sign-off modes hold scan_en constant, so the tree needs no
# repair.
set_dont_touch [get_cells scan_en_buffer_*]
set_dont_touch [get_nets scan_en_tree_*]

# Repair setup, then hold at both corners
repair_design
if {[llength $macro_hold_branch_pins]} {
    branch_macro_inputs $macro_hold_branch_pins BUFx2_ASAP7_75t_R
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_slack 4_cts
save_stage 4_cts
