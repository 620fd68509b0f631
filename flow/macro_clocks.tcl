# Macro clock pins

source [file join [file dirname [info script]] settings.tcl]

# REPORT_STAGE names the saved stage; VIEW_CORNER is slow or fast, one per session
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "4_cts"}]
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]
set corner_tags {slow _SS_ fast _FF_}
if {![dict exists $corner_tags $corner]} {
    error "VIEW_CORNER must be slow or fast, not $corner"
}
foreach lib $liberty_files {
    read_liberty [string map [list _SS_ [dict get $corner_tags $corner]] $lib]
}
read_db $results_dir/$stage.odb
set ::clock_tree_built 1
set ::TIMING_MODE func
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# Take routed parasitics where the stage has them
set spef_file $results_dir/$stage.spef
if {[file exists $spef_file]} {
    read_spef $spef_file
} else {
    estimate_parasitics -placement
}

# Register arrivals, for the mean and the neighbours of each macro
set register_pins {}
foreach pin [get_pins -of_objects [all_registers -clock [get_clocks clk]] -filter "is_clock == 1"] {
    if {![string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend register_pins $pin
    }
}
set total 0.0
foreach pin $register_pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
}
set register_mean [expr {$total / [llength $register_pins]}]

# List each macro clock pin with its driver, arrival and transition
set report_file $results_dir/${stage}_macro_clocks_$corner.rpt
set report [open $report_file w]
puts $report [format "%-34s %-6s %-22s %9s %9s %10s" macro pin driver "arrival" "slew" "hold (ps)"]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || ![$term isInputSignal]} {
            continue
        }
        set pin [get_pins [$inst getName]/[[$term getMTerm] getName]]
        if {![get_property $pin is_clock]} {
            continue
        }
        set driver [[[$net getFirstOutput] getInst] getMaster]

        # Worst hold at this macro's inputs
        set hold_paths [find_timing_paths -path_delay min -to [get_pins [$inst getName]/*] -group_path_count 1]
        set hold [expr {[llength $hold_paths] ? [format %.1f [get_property [lindex $hold_paths 0] slack]] : "none"}]
        set line [format "%-34s %-6s %-22s %9.1f %9.1f %10s" [$inst getName] [[$term getMTerm] getName] \
            [$driver getName] [get_property $pin arrival_max_rise] [get_property $pin slew_max] $hold]
        puts $report $line
        puts "macro clock $corner: $line"
    }
}
puts $report [format "register mean arrival %.1f ps over %d clk register pins" $register_mean [llength $register_pins]]
puts "macro clock $corner: register mean arrival [format %.1f $register_mean] ps"
close $report
