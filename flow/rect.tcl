# Layout settings of the compact derivative
#
# Sourced at the end of settings.tcl when OUTLINE is rect, after lp.tcl,
# whose clock gates and spare cells the derivative keeps. Each entry
# replaces a released setting; the derivation of the outline, the regions
# and the pin plan stands in the plan's section "Compact derivative in a
# rectangular outline".

# Outline
# A rectangle on the site and row grid. Its area is set for 60% starting
# utilization: the low-power layout's 7,066.6 um2 of cells and taps and the
# macros' 15,774 um2, less the taps that the smaller core drops.
set die_width [expr {3615 * $site_width}]
set die_height [expr {722 * $row_height}]
# No notch: these name the box's corner, so that scripts which read them
# see an empty notch.
set notch_x $die_width
set notch_y $die_height

# Macro placement
# Instance pattern, orientation and lower-left corner, snapped to the macro
# grid. R0 faces the pins west and MY east, towards the logic each macro
# serves. Send side in the north-west: the address-handle tag with its pins
# towards the intake at the west edge, the two entry macros facing each
# other across the cache's read channel, the send context facing east.
# Receive side: the receive context, the claim unit's two index files and
# the multicast table in a cluster north of the midline on the east side;
# the four payload buffers in facing pairs in the south-west between the
# RX side and the writer at the dma_ pins; the completion stage at the
# south edge by the cq_ pins.
set rect_top_row [expr {$die_height - 84.0}]
set macro_plan [list \
    *u_ah_tag/*       R0  16.0   [expr {$die_height - 42.0}] \
    *u_ah_entry_lo/*  MY  28.1   $rect_top_row \
    *u_ah_entry_hi/*  R0  56.2   $rect_top_row \
    *u_ctx_send/*     MY  84.3   $rect_top_row \
    *u_ctx_recv/*     MY  113.0  $rect_top_row \
    *u_idx_prod/*     R0  140.9  [expr {$die_height - 30.0}] \
    *u_idx_cons/*     R0  140.9  [expr {$die_height - 62.0}] \
    *u_mcast_group/*  R0  161.2  103.7 \
    *u_pbuf0_even/*   MY  16.5   51.84 \
    *u_pbuf0_odd/*    R0  62.3   51.84 \
    *u_pbuf1_even/*   MY  16.5   2.16 \
    *u_pbuf1_odd/*    R0  62.3   2.16 \
    *u_cq_stage/*     R0  108.0  2.16 \
]

# Pin plan
# Patterns, edge and the stretch along it in um. Host ports on the west
# edge in the released order, the streams on the east edge (tx_ north of
# the multicast table, rx_ south of the midline), completions, clocks, scan
# and the ring on the south edge, none on the north edge.
set half_height [expr {$die_height / 2}]
set pin_plan [list \
    {wr_* fill_*}                       west  [expr {$half_height + 2}] [expr {$die_height - 2}] \
    {db_*}                              west  [expr {$half_height - 16}] [expr {$half_height - 2}] \
    {dma_*}                             west  2 [expr {$half_height - 20}] \
    {tx_*}                              east  152.0 [expr {$die_height - 2}] \
    {rx_*}                              east  2 [expr {$half_height - 2}] \
    {cq_*}                              south 98.0 140.0 \
    {clk rst_n ring_clk ring_rst_n}     south 141.0 145.0 \
    {scan_*}                            south 146.0 153.0 \
    {ring_in_* ring_out_*}              south 155.0 [expr {$die_width - 2}] \
]

# Regions
# Name, boxes (x0 y0 x1 y1 each) and the units the region is drawn for. The
# placer is not fenced; the region table only measures cell area against
# free rows at global placement.
set region_plan [list \
    send    {0 99.7 106.8 194.94  150.0 151.0 195.21 194.94} {u_wr_intake u_ah_cache u_hdr_build} \
    claim   {106.8 99.7 195.21 151.0  106.8 151.0 150.0 194.94} {u_qp_ctx u_claim u_mcast_table u_replicator u_key_check} \
    receive {0 0 195.21 99.7} {u_rx_parse u_payload_buf u_writer u_cmpl u_ring_node} \
]
