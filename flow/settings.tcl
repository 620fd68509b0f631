# Layout settings

# Paths
set design_name rotorua_ude
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set results_dir [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/flow"}]
set netlist_file [expr {[info exists ::env(SYNTH_NETLIST_FILES)] ? $::env(SYNTH_NETLIST_FILES) : "build/synth/rotorua_ude.v"}]
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/rotorua_ude.sdc"}]

# Threads
set_thread_count 8

# Libraries
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_cells {fakeram7_256x32 fakeram_256x128 fakeram7_64x256 fakeregfile_64x64}
set macro_lefs {}
foreach cell $macro_cells {
    lappend macro_lefs $platform_dir/lef/$cell.lef
}

# Use the slow corner for every timing step
set liberty_files {}
foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        lappend liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
foreach cell $macro_cells {
    lappend liberty_files $platform_dir/lib/NLDM/$cell.lib
}

# Cells that repairs must not use
# The kit's fractional drives are bad for routing, DFFHQx4 has no scan twin,
# and SLVT is left to synthesis, which holds it under its limit.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFASRHQN* *_ASAP7_75t_SL}

# Floorplan
# The box is sized for 48% utilization of the L-shaped core at global
# placement. Width is a multiple of three sites and height of five rows, so
# the notch corner falls on the site and row grid.
set site_name asap7sc7p5t
set site_width 0.054
set row_height 0.270
set die_width [expr {1547 * 3 * $site_width}]
set die_height [expr {166 * 5 * $row_height}]
set notch_x [expr {$die_width * 2.0 / 3.0}]
set notch_y [expr {$die_height * 0.6}]
set macro_grid_x 0.432
set macro_grid_y 2.160
set macro_halo 2.0
set pin_length 0.192

# Floorplan check
# Utilization at global placement that the check holds the level to, +/- 1%,
# and a listing of the released pins that it compares, where a level keeps
# them; the rectangle's check has targets of its own.
set floorplan_utilization_pct 48.0
set released_pins ""

# Power grid
# M5 straps come in pairs, VSS then VDD, centred at offset + k * pitch and
# one width and spacing further. M5 pins keep clear of them.
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 0.3

# Routing
set min_routing_layer M2
set max_routing_layer M7
set notch_layers {M1 M2 M3 M4 M5 M6 M7}

# Placement
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set place_density 0.60
set scan_chain_count 16
set ring_scan_chain 15
set scan_enable_fanout 24
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_inverter INVx2_ASAP7_75t_R

# Reports
set claim_unit_pattern u_claim.*

# Read the design
proc read_design {} {
    global tech_lef cell_lefs macro_lefs liberty_files netlist_file design_name results_dir
    file mkdir $results_dir
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    foreach lib $liberty_files {
        read_liberty $lib
    }
    read_verilog $netlist_file
    link_design $design_name
    set_dont_use $::dont_use_cells
}

# Read a saved stage
proc read_stage {name} {
    global liberty_files results_dir
    foreach lib $liberty_files {
        read_liberty $lib
    }
    read_db $results_dir/$name.odb
    set_dont_use $::dont_use_cells
}

# Read the constraints for the layout mode
proc read_constraints {} {
    global sdc_file platform_dir
    set ::TIMING_MODE layout
    read_sdc $sdc_file
    source $platform_dir/setRC.tcl
}

# Save a stage
proc save_stage {name} {
    global results_dir
    write_db $results_dir/$name.odb
    write_def $results_dir/$name.def
}

# Speed grade
# SPEED_GRADE is 850 for the released revisions and 1000 for the 1 GHz
# grade, whose changes to the settings above stand in grade_1000.tcl. The
# switches below keep the released flow as it was.
set speed_grade [expr {[info exists ::env(SPEED_GRADE)] ? $::env(SPEED_GRADE) : 850}]
set place_repair_timing 0
set spare_clusters 0
set claim_loop_macros {}
set pdn_dense_macro_cells {}
set pdn_dense_macro_pitch 0
set macro_gate_cell {}
set macro_hold_branch_pins {}
if {$speed_grade == 1000} {
    source [file join [file dirname [info script]] grade_1000.tcl]
} elseif {$speed_grade != 850} {
    error "SPEED_GRADE must be 850 or 1000, not $speed_grade"
}

# Low-power revision
# LOW_POWER is 1 for the low-power revision at 850 MHz, whose changes to
# the settings above stand in lp.tcl, and 0 for every other level.
set low_power [expr {[info exists ::env(LOW_POWER)] ? $::env(LOW_POWER) : 0}]
if {$low_power == 1} {
    if {$speed_grade != 850} {
        error "the low-power revision runs at 850 MHz, not with SPEED_GRADE $speed_grade"
    }
    source [file join [file dirname [info script]] lp.tcl]
} elseif {$low_power != 0} {
    error "LOW_POWER must be 0 or 1, not $low_power"
}

# Compact derivative
# OUTLINE is L for the released outline and rect for the compact
# derivative, which implements the low-power revision in a rectangle; its
# changes to the settings above stand in rect.tcl.
set outline_shape [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "L"}]
if {$outline_shape eq "rect"} {
    if {$low_power != 1} {
        error "the compact derivative implements the low-power revision, so it needs LOW_POWER 1"
    }
    source [file join [file dirname [info script]] rect.tcl]
} elseif {$outline_shape ne "L"} {
    error "OUTLINE must be L or rect, not $outline_shape"
}

# Derivative with a 512-entry cache
# CACHE_ENTRIES is 256 for every other level and 512 for the derivative,
# which implements the low-power revision with a larger cache in the
# released outline; its changes to the settings above stand in ah512.tcl.
set cache_entries [expr {[info exists ::env(CACHE_ENTRIES)] ? $::env(CACHE_ENTRIES) : 256}]
if {$cache_entries == 512} {
    if {$low_power != 1 || $outline_shape ne "L"} {
        error "the 512-entry derivative implements the low-power revision in the L, so it needs LOW_POWER 1 and OUTLINE L"
    }
    source [file join [file dirname [info script]] ah512.tcl]
} elseif {$cache_entries != 256} {
    error "CACHE_ENTRIES must be 256 or 512, not $cache_entries"
}
