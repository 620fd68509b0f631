# Hold buffers on setup-critical paths

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]

set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "5_1_grt"}]
read_stage $stage

# Time the functional mode at the slow corner
set ::TIMING_MODE func
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
if {[string match 6_* $stage]} {
    read_spef [expr {[info exists ::env(STAGE_SPEF)] ? $::env(STAGE_SPEF) : "$results_dir/6_final.spef"}]
} else {
    estimate_parasitics -global_routing
}

proc cells_matching {pattern {blocks 0}} {
    set cells {}
    foreach cell [all_registers -cells] {
        if {[string match $pattern [get_full_name $cell]]} {
            lappend cells $cell
        }
    }
    if {$blocks} {
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
                lappend cells [get_cells [$inst getName]]
            }
        }
    }
    if {[llength $cells] == 0} {
        error "no register matches $pattern"
    }
    return $cells
}

# Report a path and sum the delay of the hold buffers on it
# Repair names its hold buffers hold<N>; each adds its wire and cell delay.
set report_file $results_dir/${stage}_hold_paths.rpt
set report [open $report_file w]
close $report
proc hold_share {name arguments} {
    global stage report_file
    set paths [find_timing_paths -path_delay max {*}$arguments -group_path_count 1]
    if {[llength $paths] == 0} {
        error "no timed path for $name"
    }
    set part $report_file.part
    sta::redirect_file_begin $part
    report_checks -path_delay max {*}$arguments -group_path_count 1 -format full_clock_expanded -digits 1
    sta::redirect_file_end
    set text [read [set handle [open $part]]]
    close $handle
    file delete $part
    set handle [open $report_file a]
    puts $handle $text
    close $handle
    set buffers {}
    set delay 0.0
    foreach line [split $text "\n"] {
        if {[regexp {^\s+(-?[0-9.]+)\s+-?[0-9.]+ [v^] (hold[0-9]+)/(A|Y) } $line -> increment buffer]} {
            set delay [expr {$delay + $increment}]
            if {[lsearch -exact $buffers $buffer] < 0} {
                lappend buffers $buffer
            }
        }
    }
    set path [lindex $paths 0]
    puts [format "hold paths %s %s: setup slack %.1f ps, %d hold buffers adding %.1f ps%s, from %s to %s" \
        $stage $name [get_property $path slack] [llength $buffers] $delay \
        [expr {[llength $buffers] ? " ([join $buffers { }])" : ""}] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# The cache fill's header sum and the claim loop
hold_share "fill sum" [list -to [cells_matching u_ah_cache.fill_sum*]]
set loop_cells [cells_matching $claim_unit_pattern 1]
hold_share "claim loop" [list -from $loop_cells -to $loop_cells]
puts "hold paths $stage: report in $report_file"
