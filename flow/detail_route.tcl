# Detailed route

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]

read_stage_corners 5_1_grt
read_constraints_after_tree
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers

# Route
detailed_route \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer \
    -output_drc $results_dir/5_2_route_drc.rpt \
    -verbose 1

# Check antennas
# The kit states no antenna rules, so no diodes are inserted.
set antenna_count [check_antennas -report_file $results_dir/5_2_route_antenna.rpt]
puts "antennas: $antenna_count nets over the ratio"

# Run the router's own checks
if {[info exists ::env(POST_DETAIL_ROUTE_TCL)]} {
    source $::env(POST_DETAIL_ROUTE_TCL)
}

save_stage 5_2_route
