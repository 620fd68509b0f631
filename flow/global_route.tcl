# Global route and timing repair

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]

read_stage_corners 4_cts
read_constraints_after_tree

# Route on the guides
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $results_dir/5_1_congestion.rpt
estimate_parasitics -global_routing
report_slack 5_1_routed

# Repair on the routed wires
global_route -start_incremental
set_dont_touch [get_cells scan_en_buffer_*]
set_dont_touch [get_nets scan_en_tree_*]
repair_design
if {[llength $macro_hold_branch_pins]} {
    branch_macro_inputs $macro_hold_branch_pins BUFx2_ASAP7_75t_R
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Buffer each input port again
# Setup repair can take the buffer off a port with a single load (rst_n in
# the compact derivative), and sign-off wants a buffer or an inverter
# between every port and the logic. Ports that kept one are left as they
# are, so the released levels' layouts do not change.
set rebuffered {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && ![string match BUF* $master] && ![string match INV* $master]} {
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    if {[llength $loads]} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $loads -buffer_name port_buffer -net_name port_net
        lappend rebuffered [$bterm getName]
    }
}
puts "ports: [llength $rebuffered] inputs buffered again [join $rebuffered]"
detailed_placement

# Fill the rows
# Fill goes in before detailed routing, so that the router sees it.
filler_placement $fill_cells
global_connect
check_placement
global_route -end_incremental -congestion_report_file $results_dir/5_1_congestion.rpt

# Time the final global routes
estimate_parasitics -global_routing
report_slack 5_1_grt
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage 5_1_grt
