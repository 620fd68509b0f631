# Hand-off views

source [file join [file dirname [info script]] settings.tcl]

# VIEW_CORNER is slow, typical or fast. Each corner is written in a session
# of its own, because with several loaded the fast view takes the slow
# clock-to-output and hides hold misses at the top.
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]
set corner_tags {slow _SS_ typical _TT_ fast _FF_}
if {![dict exists $corner_tags $corner]} {
    error "VIEW_CORNER must be slow, typical or fast, not $corner"
}
foreach lib $liberty_files {
    read_liberty [string map [list _SS_ [dict get $corner_tags $corner]] $lib]
}
read_db $results_dir/6_final.odb

# Read the constraints without the input drivers
# A driving cell on the clock port would be counted into every arc of the
# model, so the views are written from a copy of the SDC without them.
set sdc_in [open $sdc_file]
set sdc_text [read $sdc_in]
close $sdc_in
set view_sdc $results_dir/views/rotorua_ude_views_$corner.sdc
file mkdir [file dirname $view_sdc]
set sdc_out [open $view_sdc w]
foreach line [split $sdc_text "\n"] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
        puts $sdc_out $line
    }
}
close $sdc_out
set ::clock_tree_built 1
set ::TIMING_MODE func
read_sdc $view_sdc
read_spef $results_dir/6_final.spef

# Timing model of this corner
write_timing_model -library_name rotorua_ude_$corner $results_dir/views/rotorua_ude_$corner.lib
puts "views: wrote rotorua_ude_$corner.lib"

# Abstract, once
if {$corner eq "slow"} {
    write_abstract_lef $results_dir/views/rotorua_ude.lef
    puts "views: wrote rotorua_ude.lef"
}
