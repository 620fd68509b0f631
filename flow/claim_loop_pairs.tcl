# Claim loop by register file pair, on the flow's own extraction
#
# Reads the final database and the flow's SPEF of RESULTS_DIR at the slow
# corner, with propagated clocks and the mode func constraints, and prints
# the worst setup slack between each pair of the claim unit's index register
# files and the clock arrival at each of their clock pins. The grade's
# record (runs/g1000_layout.rst) compares two layouts with it.

source [file join [file dirname [info script]] settings.tcl]
foreach lib $liberty_files {
    read_liberty $lib
}
read_db $results_dir/6_final.odb
set ::clock_tree_built 1
set ::TIMING_MODE func
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
if {![file exists $results_dir/6_final.spef]} {
    error "no parasitics in $results_dir/6_final.spef"
}
read_spef $results_dir/6_final.spef

set files {u_claim.u_idx_prod.u_macro u_claim.u_idx_cons.u_macro}
foreach from $files {
    foreach to $files {
        set paths [find_timing_paths -path_delay max -from [get_cells $from] -to [get_cells $to] -group_path_count 1]
        if {[llength $paths]} {
            puts [format "claim pair %s -> %s: %.1f ps" $from $to [get_property [lindex $paths 0] slack]]
        } else {
            puts "claim pair $from -> $to: no path"
        }
    }
}
foreach file $files {
    foreach pin {rclk wclk} {
        puts [format "claim clock %s/%s: %.1f ps" $file $pin [get_property [get_pins $file/$pin] arrival_max_rise]]
    }
}
