# Clock arrival at the port registers

source [file join [file dirname [info script]] settings.tcl]

# REPORT_STAGE names the saved stage; VIEW_CORNER is slow or fast, one per session
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "6_final"}]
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
set spef_file $results_dir/$stage.spef
if {[file exists $spef_file]} {
    read_spef $spef_file
} else {
    estimate_parasitics -placement
}

# Mean arrival over every clk register
proc clock_pins {cells} {
    set pins {}
    foreach cell $cells {
        if {[string match fake* [get_property $cell ref_name]]} {
            continue
        }
        foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
            lappend pins $pin
        }
    }
    return $pins
}

proc arrival_figures {pins} {
    set count [llength $pins]
    if {$count == 0} {
        return [list 0 0 0 0]
    }
    set total 0.0
    set earliest 1e9
    set latest -1e9
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        set total [expr {$total + $arrival}]
        set earliest [expr {min($earliest, $arrival)}]
        set latest [expr {max($latest, $arrival)}]
    }
    return [list $count $earliest [expr {$total / $count}] $latest]
}

lassign [arrival_figures [clock_pins [all_registers -clock [get_clocks clk]]]] count earliest mean latest
set report_file $results_dir/${stage}_port_clocks_$corner.rpt
set report [open $report_file w]
puts $report [format "%-10s %-6s %6s %9s %9s %9s %9s" group side flops "min (ps)" "mean (ps)" "max (ps)" "off mean"]
puts $report [format "%-10s %-6s %6d %9.1f %9.1f %9.1f %9.1f" all clk $count $earliest $mean $latest [expr {$latest - $earliest}]]
puts "port clocks $corner: every clk register, $count pins, insertion [format %.1f $mean] ps mean, [format %.1f $earliest] to [format %.1f $latest] ps"

# Registers next to each port group of the core clock
foreach group {rx_ tx_ wr_ fill_ db_ dma_ cq_} {
    set inputs [get_ports -quiet ${group}* -filter "direction == input"]
    set outputs [get_ports -quiet ${group}* -filter "direction == output"]
    set capture {}
    if {[llength $inputs]} {
        set capture [get_fanout -from $inputs -endpoints_only -only_cells -flat]
    }
    set launch {}
    if {[llength $outputs]} {
        set launch [get_fanin -to $outputs -startpoints_only -only_cells -flat]
    }
    foreach side {capture launch} {
        set cells [set $side]
        set registers {}
        foreach cell $cells {
            if {[get_property $cell is_sequential]} {
                lappend registers $cell
            }
        }
        lassign [arrival_figures [clock_pins $registers]] n low average high
        if {$n == 0} {
            continue
        }
        set line [format "%-10s %-6s %6d %9.1f %9.1f %9.1f %9.1f" $group [dict get {capture input launch output} $side] $n $low $average $high \
            [expr {max($high - $mean, $mean - $low)}]]
        puts $report $line
        puts "port clocks $corner: $line"
    }
}
close $report
