# Placed timing

source [file join [file dirname [info script]] settings.tcl]

set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place"}]
read_stage $stage

# Time the functional mode at the slow corner
set ::TIMING_MODE func
read_sdc $sdc_file
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Write the reports
set report_file $results_dir/${stage}_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts [format "timing %s: setup WNS %.1f ps, TNS %.1f ps, report in %s" $stage $setup_wns $setup_tns $report_file]
foreach path [find_timing_paths -path_delay max -group_path_count 1] {
    puts [format "timing %s: %.1f ps at %s (%s)" $stage [get_property $path slack] \
        [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path endpoint_clock]]]
}
