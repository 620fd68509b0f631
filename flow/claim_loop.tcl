# Claim loop slack

source [file join [file dirname [info script]] settings.tcl]

set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place"}]
read_stage $stage

set ::TIMING_MODE func
read_sdc $sdc_file
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Collect the claim unit's registers and index register files
# The loop starts and ends in these: it reads both register files, forwards
# words still in flight, compares, increments and writes back.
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
if {[llength $loop_cells] == 0} {
    error "no register matches $claim_unit_pattern"
}

set paths [find_timing_paths -path_delay max -from $loop_cells -to $loop_cells -group_path_count 1]
if {[llength $paths] == 0} {
    error "no timed path runs between the claim loop registers"
}
set report_file $results_dir/${stage}_claim_loop.rpt
report_checks -path_delay max -from $loop_cells -to $loop_cells -group_path_count 3 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_file
puts [format "claim loop %s: %d registers, worst setup slack %.1f ps, report in %s" \
    $stage [llength $loop_cells] [get_property [lindex $paths 0] slack] $report_file]
