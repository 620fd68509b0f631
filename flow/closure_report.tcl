# Closure report on sign-off's extraction

source [file join [file dirname [info script]] settings.tcl]

# CLOSURE_CORNER is slow or fast, CLOSURE_MODE func or shift. Each corner is
# read in a session of its own, as sign-off does, because with several loaded
# a generated clock's latency mixes them.
set corner [expr {[info exists ::env(CLOSURE_CORNER)] ? $::env(CLOSURE_CORNER) : "slow"}]
set mode [expr {[info exists ::env(CLOSURE_MODE)] ? $::env(CLOSURE_MODE) : "func"}]
set spef_file $::env(CLOSURE_SPEF)
set report_file $::env(CLOSURE_REPORT)
set corner_tags {slow _SS_ fast _FF_}
if {![dict exists $corner_tags $corner]} {
    error "CLOSURE_CORNER must be slow or fast, not $corner"
}
if {![file exists $spef_file]} {
    error "no parasitics in $spef_file"
}

# Read the routed layout at this corner
foreach lib $liberty_files {
    read_liberty [string map [list _SS_ [dict get $corner_tags $corner]] $lib]
}
read_db $results_dir/6_final.odb

# Constrain as after the tree, with propagated clocks
set ::clock_tree_built 1
set ::TIMING_MODE $mode
read_sdc $sdc_file
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef_file

# Write the worst paths
set report [open $report_file w]
puts $report "# closure report: mode $mode, corner $corner, parasitics $spef_file"
close $report
set fields {slew cap fanout}
if {$corner eq "slow"} {
    report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint \
        -format full_clock_expanded -fields $fields -digits 1 >> $report_file
} else {
    report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint \
        -format full_clock_expanded -fields $fields -digits 1 >> $report_file
}

# List the endpoints in slack order
set side [expr {$corner eq "slow" ? "max" : "min"}]
set paths [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint]
set paths [lsort -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths]
foreach path [lrange $paths 0 9] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "closure %s %s %s: slack %.1f ps from %s to %s" $mode $corner $side [get_property $path slack] $start $end]
}

# Write the electrical margins
report_check_types -max_slew -max_capacitance -max_fanout >> $report_file

# Trace the claim loop
if {$mode eq "func"} {
    set loop_cells {}
    foreach cell [all_registers -cells] {
        if {[string match $claim_unit_pattern [get_full_name $cell]]} {
            lappend loop_cells $cell
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $claim_unit_pattern [$inst getName]]} {
            lappend loop_cells [get_cells [$inst getName]]
        }
    }
    set loop_paths [find_timing_paths -path_delay $side -from $loop_cells -to $loop_cells -group_path_count 1]
    if {[llength $loop_paths] == 0} {
        error "no timed path runs between the claim loop registers"
    }
    report_checks -path_delay $side -from $loop_cells -to $loop_cells -group_path_count 1 \
        -format full_clock_expanded -fields $fields -digits 1 >> $report_file
    puts [format "closure %s %s claim loop: %d registers, worst %s slack %.1f ps" $mode $corner \
        [llength $loop_cells] $side [get_property [lindex $loop_paths 0] slack]]
}
puts "closure: report in $report_file"
