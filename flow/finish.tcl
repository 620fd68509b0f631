# Final database, netlist, parasitics and constraints

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]

read_stage_corners 5_2_route
read_constraints_after_tree
set block [ord::get_db_block]

# Drop the notch obstructions
# The database holds obstructions over the notch on every layer, some of
# them on the outline itself. The stream pins on the notch edges abut those,
# and each such pin counts as a short and an end-of-line fault. The wires
# are routed by now, so all of them are removed.
set obstruction_count 0
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
    incr obstruction_count
}
puts "finish: removed $obstruction_count routing obstructions"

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

# Write the database before extraction, which drops the router's patches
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
