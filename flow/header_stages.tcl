# Header path slack

source [file join [file dirname [info script]] settings.tcl]

set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place"}]
read_stage $stage

# Time the functional mode at the slow corner
# Before the tree the clocks are ideal and wires are estimated from the
# placement; after it the tree's latency counts, at global route the wires
# are estimated from the routes, and the final layout reads its extraction.
set ::TIMING_MODE func
if {$stage ne "3_place"} {
    set ::clock_tree_built 1
}
read_sdc $sdc_file
source $platform_dir/setRC.tcl
if {[string match 6_* $stage]} {
    # STAGE_SPEF may name sign-off's extraction in place of the flow's own
    read_spef [expr {[info exists ::env(STAGE_SPEF)] ? $::env(STAGE_SPEF) : "$results_dir/6_final.spef"}]
} elseif {[string match 5_* $stage]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

proc registers_matching {pattern} {
    set cells {}
    foreach cell [all_registers -cells] {
        if {[string match $pattern [get_full_name $cell]]} {
            lappend cells $cell
        }
    }
    if {[llength $cells] == 0} {
        error "no register matches $pattern"
    }
    return $cells
}

# Entry macros of the cache, the read that starts a hit's last stages
proc macros_matching {pattern} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend cells [get_cells [$inst getName]]
        }
    }
    if {[llength $cells] == 0} {
        error "no macro matches $pattern"
    }
    return $cells
}

# The macro read and the three stages of an address-handle hit after the
# cache, and the stream
set entry_macros [macros_matching u_ah_cache.u_ah_entry*]
set job_registers [registers_matching u_ah_cache.job_*]
set slot_registers [registers_matching u_hdr_build.g_slot*.data*]
set data_registers [registers_matching u_hdr_build.tx_tdata*]
set stream_ports [get_ports tx_*]
set stages [list \
    "macro read to job" [list -from $entry_macros -to $job_registers] \
    "job to slot"      [list -from $job_registers -to $slot_registers] \
    "slot to tx_tdata" [list -from $slot_registers -to $data_registers] \
    "tx_tdata to pin"  [list -from $data_registers -to [get_ports tx_tdata*]] \
    "tx_ outputs"      [list -to $stream_ports] \
]

set report_file $results_dir/${stage}_header_stages.rpt
set report [open $report_file w]
close $report
foreach {name arguments} $stages {
    set paths [find_timing_paths -path_delay max {*}$arguments -group_path_count 1]
    if {[llength $paths] == 0} {
        error "no timed path for the stage $name"
    }
    set path [lindex $paths 0]
    puts [format "header stage %s %s: worst setup slack %.1f ps at %s" $stage $name \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    report_checks -path_delay max {*}$arguments -group_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report_file
}
puts "header stages $stage: report in $report_file"
