# Layout settings of the derivative with a 512-entry address-handle cache
#
# Sourced at the end of settings.tcl when CACHE_ENTRIES is 512, after
# lp.tcl, whose clock gates and spare cells the derivative keeps. The
# outline, pins and grid are the released L's; the derivation of the macro
# plan stands in the plan's section "Derivative with a 512-entry
# address-handle cache".

# Entry macros
lappend macro_cells fakeram7_256x256
lappend macro_lefs $platform_dir/lef/fakeram7_256x256.lef
lappend liberty_files $platform_dir/lib/NLDM/fakeram7_256x256.lib

# Macro placement
# The five band macros take 91.6 um, more than fits west of the released
# receive context's column, so the receive context moves down one macro
# grid step to y = 54.0 um, and the band runs east to within 32 um of the
# notch. The tags stand in one column at the west margin with their pins
# towards the intake, the two entry macros face each other across the
# channel that holds the bank multiplexer and the job registers, and the
# send context faces east towards the header corner.
set north_row [expr {$die_height - 84.0}]
set entry_channel 20.0
set entry0_x 28.1
set entry1_x [expr {$entry0_x + 33.25 + $entry_channel}]
set send_x [expr {$entry1_x + 33.25 + 4.0}]
set macro_plan [list \
    *u_ah_tag0/*      R0  16.0                        [expr {$die_height - 42.0}] \
    *u_ah_tag1/*      R0  16.0                        $north_row \
    *u_ah_entry0/*    MY  $entry0_x                   $north_row \
    *u_ah_entry1/*    R0  $entry1_x                   $north_row \
    *u_ctx_send/*     MY  $send_x                     $north_row \
    *u_ctx_recv/*     MY  [expr {$notch_x - 46.6}]    54.0 \
    *u_idx_prod/*     R0  [expr {$notch_x - 18.6}]    [expr {$notch_y - 30.0}] \
    *u_idx_cons/*     R0  [expr {$notch_x - 18.6}]    [expr {$notch_y - 62.0}] \
    *u_mcast_group/*  R0  [expr {$notch_x + 6.0}]     [expr {$notch_y - 76.0}] \
    *u_pbuf0_even/*   MY  24.0                        58.32 \
    *u_pbuf0_odd/*    R0  70.0                        58.32 \
    *u_pbuf1_even/*   MY  24.0                        6.48 \
    *u_pbuf1_odd/*    R0  70.0                        6.48 \
    *u_cq_stage/*     R0  116.0                       6.48 \
]

# Regions
# Name, boxes (x0 y0 x1 y1 each) and the units the region is drawn for. The
# placer is not fenced; the table only measures cell area against free rows
# at global placement. The band is the rows north of the receive context,
# west of the header corner in front of the tx_ pins.
set band_east 137.1
set region_plan [list \
    band    [list 0 136.0 $band_east $die_height] {u_wr_intake u_ah_cache} \
    header  [list $band_east 100.0 $notch_x $die_height] {u_hdr_build} \
    claim   [list 100.0 54.0 $band_east 136.0  $band_east 54.0 $die_width 100.0  $notch_x 100.0 $die_width $notch_y] \
            {u_qp_ctx u_claim u_mcast_table u_replicator u_key_check} \
    receive [list 0 0 $die_width 54.0  0 54.0 100.0 136.0] {u_rx_parse u_payload_buf u_writer u_cmpl u_ring_node} \
]

# Floorplan check
# The utilization at global placement that the plan derives from the first
# synthesis, and the released pins, which the level keeps.
set floorplan_utilization_pct 53.4
set released_pins ah512/released_pins.txt

# Hold repair
# The held fill entry drives the write data of both entry macros, the
# header sum and the job register. Hold padding for a macro input goes on a
# branch to the macro pins alone, off the stem that the setup-critical
# header sum shares.
set macro_hold_branch_pins {*u_ah_entry*/wd_in*}
