# Worst paths and routing congestion of a stage

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] backend.tcl]

set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "5_1_grt"}]
read_stage $stage

# Time the functional mode at the slow corner
set ::TIMING_MODE func
if {$stage ne "3_place"} {
    set ::clock_tree_built 1
}
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# Route again for the congestion table by layer
# The stage keeps its guides, but its log gives only the count of edges
# over capacity, so the routes are rebuilt here with the stage's layers and
# adjustment. The database is not written back. A routed stage reads its
# extraction instead: the flow's own, or sign-off's named in STAGE_SPEF.
if {[string match 6_* $stage]} {
    read_spef [expr {[info exists ::env(STAGE_SPEF)] ? $::env(STAGE_SPEF) : "$results_dir/6_final.spef"}]
} else {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
    global_route -verbose -congestion_report_file $results_dir/${stage}_congestion_map.rpt
    estimate_parasitics -global_routing
}

# Group the worst endpoints by register and port name, bits folded
set groups {}
set order {}
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1] {
    set start [regsub -all {\[[0-9]+\]} [get_full_name [get_property $path startpoint]] {[*]}]
    set end [regsub -all {\[[0-9]+\]} [get_full_name [get_property $path endpoint]] {[*]}]
    set key "$start -> $end"
    if {![dict exists $groups $key]} {
        dict set groups $key [list [get_property $path slack] 0]
        lappend order $key
    }
    dict set groups $key [list [lindex [dict get $groups $key] 0] [expr {[lindex [dict get $groups $key] 1] + 1}]]
}
set sorted [lsort -real -index 1 [lmap key $order {list $key [lindex [dict get $groups $key] 0]}]]
foreach entry [lrange $sorted 0 24] {
    set key [lindex $entry 0]
    puts [format "paths %s: %.1f ps, %d endpoints, %s" $stage [lindex $entry 1] [lindex [dict get $groups $key] 1] $key]
}
