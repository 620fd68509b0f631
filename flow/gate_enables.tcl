# Clock gate enable paths

source [file join [file dirname [info script]] settings.tcl]

# VIEW_CORNER is slow or fast and GATE_MODE func or shift, one of each per session
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]
set mode [expr {[info exists ::env(GATE_MODE)] ? $::env(GATE_MODE) : "func"}]
set corner_tags {slow _SS_ fast _FF_}
if {![dict exists $corner_tags $corner]} {
    error "VIEW_CORNER must be slow or fast, not $corner"
}
if {[lsearch -exact {func shift} $mode] < 0} {
    error "GATE_MODE must be func or shift, not $mode"
}
foreach lib $liberty_files {
    read_liberty [string map [list _SS_ [dict get $corner_tags $corner]] $lib]
}
read_db $results_dir/6_final.odb
set ::clock_tree_built 1
set ::TIMING_MODE $mode
read_sdc $sdc_file
read_spef $results_dir/6_final.spef

# Worst setup and hold at each gate's enable and test enable
set report_file $results_dir/6_final_gate_enables_${mode}_$corner.rpt
set report [open $report_file w]
puts $report [format "%-48s %-20s %-4s %10s %10s" gate cell pin "setup (ps)" "hold (ps)"]
set gates 0
set worst_setup 1e9
set worst_hold 1e9
foreach inst [[ord::get_db_block] getInsts] {
    set cell [[$inst getMaster] getName]
    if {![string match ICG* $cell]} {
        continue
    }
    incr gates
    foreach pin_name {ENA SE} {
        set pin [get_pins [$inst getName]/$pin_name]
        set figures {}
        foreach delay {max min} {
            set paths [find_timing_paths -path_delay $delay -to $pin -group_path_count 1]
            if {[llength $paths] == 0} {
                lappend figures untimed
                continue
            }
            set slack [get_property [lindex $paths 0] slack]
            lappend figures [format %.1f $slack]
            if {$delay eq "max"} {
                set worst_setup [expr {min($worst_setup, $slack)}]
            } else {
                set worst_hold [expr {min($worst_hold, $slack)}]
            }
        }
        puts $report [format "%-48s %-20s %-4s %10s %10s" [$inst getName] $cell $pin_name {*}$figures]
    }
}
close $report
puts [format "gate enables %s %s: %d gates, worst setup %.1f ps, worst hold %.1f ps, report in %s" \
    $mode $corner $gates $worst_setup $worst_hold $report_file]
