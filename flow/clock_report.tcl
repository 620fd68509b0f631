# Clock tree figures of the final layout

source [file join [file dirname [info script]] settings.tcl]

# VIEW_CORNER is slow, typical or fast, one per session
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "typical"}]
set corner_tags {slow _SS_ typical _TT_ fast _FF_}
if {![dict exists $corner_tags $corner]} {
    error "VIEW_CORNER must be slow, typical or fast, not $corner"
}
foreach lib $liberty_files {
    read_liberty [string map [list _SS_ [dict get $corner_tags $corner]] $lib]
}
read_db $results_dir/6_final.odb
set ::clock_tree_built 1
set ::TIMING_MODE func
read_sdc $sdc_file
read_spef $results_dir/6_final.spef

# Summarize arrival and slew at the clock pins of each clock
set report_file $results_dir/6_final_clock_$corner.rpt
set report [open $report_file w]
puts $report [format "%-9s %-10s %6s %9s %9s %9s %9s" clock kind pins "min (ps)" "mean (ps)" "max (ps)" "slew (ps)"]
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach kind {register macro} {
        set count 0
        set total 0.0
        set earliest 1e9
        set latest -1e9
        set slowest 0.0
        foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock == 1"] {
            set is_macro [string match fake* [get_property [get_cells -of_objects $pin] ref_name]]
            if {$is_macro != ($kind eq "macro")} {
                continue
            }
            set arrival [get_property $pin arrival_max_rise]
            set slew [get_property $pin slew_max]
            incr count
            set total [expr {$total + $arrival}]
            set earliest [expr {min($earliest, $arrival)}]
            set latest [expr {max($latest, $arrival)}]
            set slowest [expr {max($slowest, $slew)}]
        }
        if {$count > 0} {
            set line [format "%-9s %-10s %6d %9.1f %9.1f %9.1f %9.1f" $clock_name $kind $count \
                $earliest [expr {$total / $count}] $latest $slowest]
            puts $report $line
            puts "clock $corner: $line"
        }
    }
}
close $report

report_clock_skew -digits 1 >> $report_file
