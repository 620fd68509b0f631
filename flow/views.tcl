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
# The writer blocks the bounding box on every layer, the notch too, which
# would keep the transport block out of it. Its obstructions are replaced by
# the south band and the west column of the L on the routing layers up to
# M7. The layers above stay free for the chip's grid, and the pins stay as
# written. The derivative's rectangle is obstructed whole on the same layers.
if {$corner eq "slow"} {
    set lef_file $results_dir/views/rotorua_ude.lef
    write_abstract_lef -bloat_occupied_layers $lef_file

    # Check that the die is the floorplan's L
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set width [expr {round($die_width * $dbu)}]
    set height [expr {round($die_height * $dbu)}]
    if {$outline_shape eq "rect"} {
        # The derivative's abstract is a plain rectangle. A rectangular die
        # comes back as a closed polygon.
        set outline [list {0 0} [list $width 0] [list $width $height] [list 0 $height] {0 0}]
        set rectangles [list [list 0 0 $width $height]]
    } else {
        set inner_x [expr {round($notch_x * $dbu)}]
        set inner_y [expr {round($notch_y * $dbu)}]
        set outline [list {0 0} [list 0 $height] [list $inner_x $height] [list $inner_x $inner_y] \
                         [list $width $inner_y] [list $width 0]]
        set rectangles [list [list 0 0 $width $inner_y] [list 0 $inner_y $inner_x $height]]
    }
    set die_outline [[$block getDieAreaPolygon] getPoints]
    if {$die_outline ne $outline} {
        error "views: the die outline $die_outline is not the floorplan's outline $outline"
    }

    # Obstruct the outline on each routing layer
    set tech [ord::get_db_tech]
    set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
    set obstruction "  OBS\n"
    set obstructed {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} {
            continue
        }
        append obstruction "    LAYER [$layer getName] ;\n"
        foreach rectangle $rectangles {
            set corners [lmap value $rectangle {format %.3f [expr {$value / double($dbu)}]}]
            append obstruction "      RECT [join $corners] ;\n"
        }
        lappend obstructed [$layer getName]
    }
    set macro_end "  END\nEND $design_name\n"
    append obstruction $macro_end

    # Replace the writer's section
    set lef_in [open $lef_file]
    set lef_text [read $lef_in]
    close $lef_in
    set first [string first "\n  OBS\n" $lef_text]
    set last [string first "\n$macro_end" $lef_text]
    if {$first < 0 || $last < $first} {
        error "views: no obstruction section in $lef_file"
    }
    set lef_text [string replace $lef_text [expr {$first + 1}] [expr {$last + [string length $macro_end]}] $obstruction]
    set lef_out [open $lef_file w]
    puts -nonewline $lef_out $lef_text
    close $lef_out
    puts "views: wrote rotorua_ude.lef, the $outline_shape obstructed on [join $obstructed {, }]"
}
