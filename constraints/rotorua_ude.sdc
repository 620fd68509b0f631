# Rotorua-UDE timing constraints

# TIMING_MODE is func, shift or layout. Layout is func with scan_en left free,
# so that placement and repair also see the shift paths.
if {[info exists ::TIMING_MODE]} {
    set timing_mode $::TIMING_MODE
} elseif {[info exists ::env(TIMING_MODE)]} {
    set timing_mode $::env(TIMING_MODE)
} else {
    set timing_mode layout
}
if {$timing_mode ni {func shift layout}} {
    error "TIMING_MODE must be func, shift or layout, not $timing_mode"
}

# Speed grade
# SPEED_GRADE is 850 for the released revisions or 1000 for the 1 GHz grade.
# It sets the functional clk period. The 850 MHz grade's port budgets are
# given in ps; the 1 GHz grade's keep the same share of the period and are
# worked out from it, rounded to 0.1 ps.
if {[info exists ::SPEED_GRADE]} {
    set speed_grade $::SPEED_GRADE
} elseif {[info exists ::env(SPEED_GRADE)]} {
    set speed_grade $::env(SPEED_GRADE)
} else {
    set speed_grade 850
}
set port_prefixes {rx_ tx_ wr_ fill_ db_ dma_ cq_}
if {$speed_grade == 850} {
    set func_clk_period 1176
    set port_budgets {rx_ 470 tx_ 470 wr_ 590 fill_ 590 db_ 590 dma_ 640 cq_ 530}
} elseif {$speed_grade == 1000} {
    set func_clk_period 1000
    set port_shares {rx_ 40.0 tx_ 40.0 wr_ 50.2 fill_ 50.2 db_ 50.2 dma_ 54.5 cq_ 45.1}
    set port_budgets {}
    foreach prefix $port_prefixes {
        set share [dict get $port_shares $prefix]
        lappend port_budgets $prefix [expr {round($share * $func_clk_period * 10) / 1000.0}]
    }
} else {
    error "SPEED_GRADE must be 850 or 1000, not $speed_grade"
}

# Clocks
if {$timing_mode eq "shift"} {
    set clk_period 10000
    set ring_clk_period 10000
} else {
    set clk_period $func_clk_period
    set ring_clk_period 4000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test mode
if {$timing_mode eq "func"} {
    # Hold scan_en low: the scan muxes, clock gate test enables and the
    # macro enable gates then act as in normal operation.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$timing_mode eq "shift"} {
    # Hold scan_en high: every flop loads its scan input, clock gates stay
    # open and the macros are disabled, as during scan shift.
    set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the derate
set macro_cells [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# Port budgets
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# Streams, host ports, DMA and completions
# The budgets stay the functional ones in the shift mode.
foreach prefix $port_prefixes {
    set budget [dict get $port_budgets $prefix]
    set inputs [get_ports -filter "direction == input" ${prefix}*]
    set outputs [get_ports -filter "direction == output" ${prefix}*]
    set_input_delay {*}$core_edge -max $budget $inputs
    set_input_delay {*}$core_edge -min 0 $inputs
    set_output_delay {*}$core_edge -max $budget $outputs
    set_output_delay {*}$core_edge -min 0 $outputs
}

# Register ring
set_input_delay {*}$ring_edge -max 1600 [get_ports ring_in_*]
set_input_delay {*}$ring_edge -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_edge -max 1600 [get_ports ring_out_*]
set_output_delay {*}$ring_edge -min 0 [get_ports ring_out_*]

# Scan ports
# Chain 15 holds the ring_clk registers and the other chains the clk
# registers. Each scan port gets a fifth of its clock's period.
set ring_chain 15
set scan_budget [expr {$clk_period / 5.0}]
set ring_scan_budget [expr {$ring_clk_period / 5.0}]
set_input_delay {*}$core_edge -max $scan_budget [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
for {set chain 0} {$chain < 16} {incr chain} {
    if {$chain == $ring_chain} {
        set edge $ring_edge
        set budget $ring_scan_budget
    } else {
        set edge $core_edge
        set budget $scan_budget
    }
    set_input_delay {*}$edge -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$edge -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$edge -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$edge -min 0 [get_ports "scan_out\[$chain\]"]
}

# Clock domain crossings
# clk and ring_clk come from unrelated sources. Every path between them
# ends in a two-flop synchronizer or carries held data whose qualifier
# passes one, so it is bounded instead of being timed edge to edge. The
# bound is one functional clk period in every mode, below the two clk
# cycles of the shortest synchronizer, so held data settles before its
# qualifier is seen.
set crossing_bound $func_clk_period

# Bound the core to ring crossings, as above
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold has no meaning between unrelated clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Bound the ring to core crossings, as above
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold has no meaning between unrelated clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Resets
# rst_n and ring_rst_n are asynchronous at the pins and reach only the
# data input of their two-flop reset synchronizers. Bound them like the
# clock crossings.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
# The reset pin has no clock, so a hold check from it means nothing
set_false_path -hold -from [get_ports rst_n]
# Bound the ring reset, as for rst_n
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports ring_rst_n]
# The ring reset pin has no clock either
set_false_path -hold -from [get_ports ring_rst_n]
