# Floorplan

source [file join [file dirname [info script]] settings.tcl]

read_design
read_constraints

set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {$outline_shape eq "rect"} {
    # Rectangular outline
    # The core is the die less one row along the north edge, where the grid
    # generator would drop the top rail of a row that reaches the edge.
    set core_top [expr {$die_height - $row_height}]
    initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
        -core_area [list 0 0 $die_width $core_top] -site $site_name
    source $platform_dir/openRoad/make_tracks.tcl
} else {
    # L-shaped outline
    # The core is the die less one row along the north edge and along the notch's
    # south-facing edge. The grid generator drops a rail that would overhang the
    # die, so rows that reach those edges would lose their top rail.
    set outline [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
    set core_top [expr {$die_height - $row_height}]
    set core_notch [expr {$notch_y - $row_height}]
    set core [list 0 0 $die_width 0 $die_width $core_notch $notch_x $core_notch $notch_x $core_top 0 $core_top]
    initialize_floorplan -die_area $outline -core_area $core -site $site_name
    source $platform_dir/openRoad/make_tracks.tcl

    # Keep the notch empty
    # The polygon already leaves the notch without rows. A hard blockage and an
    # obstruction on every routing layer also keep the placer, the global router
    # and the grid out, because they work on the bounding box.
    set dbu [$block getDbUnitsPerMicron]
    set notch_box [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
                       [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
    set notch_blockage [odb::dbBlockage_create $block {*}$notch_box]
    $notch_blockage setSoft 0

    # Stand the obstructions 100 nm off the inner edges, where the stream pins
    # touch the outline. The pin placer flags pins nearer to a blockage than that.
    set inset [expr {round(0.1 * $dbu)}]
    set obstruction_box [list [expr {[lindex $notch_box 0] + $inset}] [expr {[lindex $notch_box 1] + $inset}] \
                             {*}[lrange $notch_box 2 3]]
    foreach layer_name $notch_layers {
        odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$obstruction_box
    }
}

# Macro placement
# Each entry gives the instance pattern, the orientation and the lower-left
# corner. The fakeram pins run down the left edge, so R0 faces them west and
# MY east, towards the logic that each macro serves.
proc snap {value grid} {
    expr {floor($value / $grid + 1e-6) * $grid}
}

# The released L's plan stands here; the derivatives' settings bring their own.
if {![info exists macro_plan]} {
    set north_row [expr {$die_height - 84.0}]
    set macro_plan [list \
        *u_ah_tag/*       R0  24.0                        [expr {$die_height - 42.0}] \
        *u_ah_entry_lo/*  MY  44.0                        $north_row \
        *u_ah_entry_hi/*  R0  72.0                        $north_row \
        *u_ctx_send/*     MY  100.0                       $north_row \
        *u_ctx_recv/*     MY  [expr {$notch_x - 46.6}]    [expr {$notch_y - 78.0}] \
        *u_idx_prod/*     R0  [expr {$notch_x - 18.6}]    [expr {$notch_y - 30.0}] \
        *u_idx_cons/*     R0  [expr {$notch_x - 18.6}]    [expr {$notch_y - 62.0}] \
        *u_mcast_group/*  R0  [expr {$notch_x + 6.0}]     [expr {$notch_y - 76.0}] \
        *u_pbuf0_even/*   MY  24.0                        58.32 \
        *u_pbuf0_odd/*    R0  70.0                        58.32 \
        *u_pbuf1_even/*   MY  24.0                        6.48 \
        *u_pbuf1_odd/*    R0  70.0                        6.48 \
        *u_cq_stage/*     R0  116.0                       6.48 \
    ]
}

set placed_macros {}
foreach {pattern orientation x y} $macro_plan {
    set matches {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [string map {. /} [$inst getName]]]} {
            lappend matches $inst
        }
    }
    if {[llength $matches] != 1} {
        error "macro pattern $pattern matches [llength $matches] instances"
    }
    set inst [lindex $matches 0]
    set x [snap $x $macro_grid_x]
    set y [snap $y $macro_grid_y]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    lappend placed_macros [$inst getName]
    puts "macro [$inst getName] [[$inst getMaster] getName] $orientation at $x $y"
}

# Check that every macro has a place
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [lsearch -exact $placed_macros [$inst getName]] < 0} {
        error "macro [$inst getName] has no entry in the macro plan"
    }
}

# Keep rows out of the macro halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pin placement
# Each group of ports is spread evenly along a stretch of one edge, on the
# tracks of that edge's layer, in name order. Every pin is placed by location,
# the stream pins too, which sit on the notch's edges inside the bounding box.
proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    lsort -dictionary -unique $names
}

# Keep M5 pins off the straps
# Where the M5 straps meet the rail along an edge, their vias need the room.
# Under the notch no other strap reaches that rail, so a pin there would cut
# the rail off the grid.
proc clear_of_straps {position} {
    global m5_strap_width m5_strap_spacing m5_strap_pitch m5_strap_offset
    set margin 0.15
    set low [expr {$m5_strap_offset - $m5_strap_width / 2 - $margin}]
    set high [expr {$m5_strap_offset + 1.5 * $m5_strap_width + $m5_strap_spacing + $margin}]
    set phase [expr {fmod($position - $low, $m5_strap_pitch)}]
    expr {$phase < 0 || $phase > $high - $low}
}

proc place_pin_group {patterns edge from to} {
    global notch_x notch_y pin_length
    set names [ports_matching $patterns]
    set count [llength $names]
    if {$count == 0} {
        error "no port matches $patterns"
    }
    switch $edge {
        west        {set layer M4; set fixed [expr {$pin_length / 2}]}
        notch_west  {set layer M4; set fixed [expr {$notch_x - $pin_length / 2}]}
        south       {set layer M5; set fixed [expr {$pin_length / 2}]}
        notch_south {set layer M5; set fixed [expr {$notch_y - $pin_length / 2}]}
        east        {set layer M4; set fixed [expr {$::die_width - $pin_length / 2}]}
        default     {error "no pin edge $edge"}
    }

    # List the free tracks of the stretch
    set pitch 0.048
    set offset 0.012
    set tracks {}
    for {set track [expr {int(ceil(($from - $offset) / $pitch))}]} {$offset + $track * $pitch <= $to} {incr track} {
        set position [expr {$offset + $track * $pitch}]
        if {$layer eq "M4" || [clear_of_straps $position]} {
            lappend tracks $position
        }
    }
    if {[llength $tracks] < 2 * $count} {
        error "$count pins do not fit on [llength $tracks] free tracks between $from and $to on the $edge edge"
    }

    # Spread the pins over them
    set index 0
    foreach name $names {
        set along [lindex $tracks [expr {int(($index + 0.5) * [llength $tracks] / $count)}]]
        if {$layer eq "M4"} {
            place_pin -pin_name $name -layer $layer -location [list $fixed $along] -pin_size [list $pin_length 0.024]
        } else {
            place_pin -pin_name $name -layer $layer -location [list $along $fixed] -pin_size [list 0.024 $pin_length]
        }
        incr index
    }
    puts "pins $patterns: $count on the $edge edge from $from to $to"
}

if {$outline_shape eq "rect"} {
    # Pin groups of the derivative's settings
    foreach {patterns edge from to} $pin_plan {
        place_pin_group $patterns $edge $from $to
    }
} else {
    set half_width [expr {$die_width / 2}]
    set half_height [expr {$die_height / 2}]

    # Host ports on the west edge
    place_pin_group {wr_* fill_*} west [expr {$half_height + 2}] [expr {$die_height - 2}]
    place_pin_group {db_*} west [expr {$half_height - 16}] [expr {$half_height - 2}]
    place_pin_group {dma_*} west 2 [expr {$half_height - 20}]

    # Completions, clocks, scan and ring on the south edge
    place_pin_group {cq_*} south [expr {$half_width - 72}] [expr {$half_width - 8}]
    place_pin_group {clk rst_n ring_clk ring_rst_n} south [expr {$half_width - 4}] [expr {$half_width + 4}]
    place_pin_group {scan_*} south [expr {$half_width + 8}] [expr {$half_width + 30}]
    place_pin_group {ring_in_* ring_out_*} south [expr {$half_width + 40}] [expr {$die_width - 4}]

    # Streams on the notch edges
    place_pin_group {tx_*} notch_west [expr {$notch_y + 2}] [expr {$die_height - 2}]
    place_pin_group {rx_*} notch_south [expr {$notch_x + 2}] [expr {$die_width - 2}]
}

save_stage 1_floorplan
