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
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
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
