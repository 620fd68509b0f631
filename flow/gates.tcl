# Placement gates

source [file join [file dirname [info script]] settings.tcl]

set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place"}]
read_stage $stage
set faults {}

# Note constraints that match nothing
# Each object query of the constraints is wrapped, so that an empty result is
# recorded before it is handed back.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::gate_$command
    proc $command {args} [string map [list COMMAND $command] {
        set result [::gate_COMMAND {*}$args]
        if {[llength $result] == 0} {
            lappend ::unmatched "COMMAND $args"
        }
        return $result
    }]
}
foreach mode {func shift layout} {
    set ::TIMING_MODE $mode
    read_sdc $sdc_file
    foreach query $::unmatched {
        lappend faults "$mode constraints: $query matches nothing"
    }
    set ::unmatched {}
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command {}
    rename ::gate_$command $command
}

# Find unconstrained endpoints in the layout mode
# The checker also lists endpoints that only a set_max_delay bounds, such as
# the reset synchronizers' first stages. Those with a timed path are kept.
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set setup_file $results_dir/${stage}_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $setup_file
set channel [open $setup_file]
set setup_lines [split [read $channel] \n]
close $channel
set bounded 0
foreach line $setup_lines {
    set line [string trim $line]
    if {$line eq ""} {
        continue
    }
    if {[regexp {^Warning: There are \d+ unconstrained endpoints} $line]} {
        continue
    }
    set pin [get_pins -quiet $line]
    if {[llength $pin] == 1 && [llength [find_timing_paths -path_delay max -to $pin]] == 1} {
        incr bounded
        continue
    }
    lappend faults "timing setup: $line (see $setup_file)"
}
puts "gates $stage: $bounded endpoints bounded by set_max_delay alone"

# Check legality and the supply nets
if {[catch {check_placement -verbose} message]} {
    lappend faults "placement: $message"
}
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name -error_file $results_dir/${stage}_$net_name.grid.rpt} message]} {
        lappend faults "supply $net_name: $message"
    }
}

foreach fault $faults {
    puts "gate fault: $fault"
}
if {[llength $faults] > 0} {
    error "[llength $faults] placement gates failed"
}
puts "gates $stage: constraints match, endpoints constrained, placement legal, supplies connected"
