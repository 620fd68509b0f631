# Power grid

source [file join [file dirname [info script]] settings.tcl]

read_stage 1_floorplan

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M7 straps are the block's supply pins, so the drop is measured from them.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.384 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 cuts at 78 nm, because the default via arrays break the
# kit's V6 spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# Dense macro grid
# Where the speed grade names macro cells in pdn_dense_macro_cells, those
# macros get M5 straps of their own at pdn_dense_macro_pitch, joined to their
# M4 bars and to the M6 straps above, so that each bar is fed at several
# points instead of at the one or two where the core straps cross it.
if {[llength $pdn_dense_macro_cells]} {
    define_pdn_grid -name dense_macros -macro -cells $pdn_dense_macro_cells -voltage_domains CORE \
        -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
    add_pdn_stripe -grid dense_macros -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
        -pitch $pdn_dense_macro_pitch -offset $m5_strap_offset
    add_pdn_connect -grid dense_macros -layers {M4 M5}
    add_pdn_connect -grid dense_macros -layers {M5 M6}
}

# Macro grid
# The macros' supply pins are M4 bars across their full width, reached from
# the M5 straps that pass over them.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Keep only the M7 straps as supply pins
# The grid generator also makes pins of the rail and strap ends that touch
# the outline. They are removed, so that the block is fed from M7 alone.
set block [ord::get_db_block]
set removed 0
foreach net_name {VDD VSS} {
    foreach bterm [[$block findNet $net_name] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M7"} {
                    odb::dbBox_destroy $box
                    incr removed
                }
            }
        }
    }
}
puts "supply pins: removed $removed shapes below M7"

save_stage 2_pdn
