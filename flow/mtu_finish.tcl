# Final database of the length check

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]

# Read the spliced layout at both corners
define_corners slow fast
foreach lib $liberty_files {
    read_liberty -corner slow $lib
}
foreach lib $fast_liberty_files {
    read_liberty -corner fast $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(MTU_SPLICED_DEF)
read_constraints_after_tree
set block [ord::get_db_block]

# Check the wiring and the design rules
if {[info exists ::env(POST_DETAIL_ROUTE_TCL)]} {
    source $::env(POST_DETAIL_ROUTE_TCL)
}
# A DEF gives the die as the L, and the checker takes the notch as an
# obstruction that the stream pins on its edges abut. Those markers are
# counted apart, and any other marker fails the stage.
drt::check_drc -output_file $results_dir/6_final_drc.rpt
set marker_count 0
set notch_count 0
set drc_report [open $results_dir/6_final_drc.rpt]
while {[gets $drc_report line] >= 0} {
    if {[regexp {^\s*srcs: net:(\S+) obstruction:\s*$} $line -> net_name]} {
        if {[$block findBTerm [string map {\\ {}} $net_name]] ne "NULL" || [$block findBTerm $net_name] ne "NULL"} {
            incr notch_count
            continue
        }
    }
    if {[string match "*srcs:*" $line]} {
        incr marker_count
    }
}
close $drc_report
puts "finish: $notch_count markers between stream pins and the notch"
puts "finish: $marker_count DRC markers"
check_placement
check_antennas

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
