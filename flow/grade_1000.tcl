# Layout settings of the 1 GHz speed grade
#
# Sourced at the end of settings.tcl when SPEED_GRADE is 1000; each entry
# replaces a released setting or turns on a step that the released flow
# leaves out, and says which class of the grade's first timing run (the
# released layout timed at 1.000 ns on sign-off's extraction) it serves.

# Threshold voltage
# Repairs may also use SLVT cells, which share the footprints of the LVT and
# RVT cells, so a swap costs no area. The ring node's counters, the header
# checksum and the claim loop miss by 44 to 57 ps with RVT logic; LVT and
# SLVT on those paths cover that. The project's own check holds SLVT to 28%
# of the cells on the final layout.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFASRHQN*}

# Repair setup once after global placement, while cells can still move
# towards their paths, so that the clock tree and global route start with
# the counters and the checksum near their targets.
set place_repair_timing 1
set place_setup_margin 10

# Claim loop
# The loop runs from the producer index read port through the claim logic
# to the consumer index write port and back. The released tree clocked the
# capturing macro 52 ps before the launching one. Naming both macros here
# hangs all their clock pins on one net of the register tree, each behind a
# buffer of the same cell. In the grade's own placement the tree already
# clocks the two files within 1 ps of each other, and with the shared net
# the loop and the block's worst path came out 17 and 38 ps worse, so the
# grade leaves the list empty (runs/g1000_layout.rst).
set claim_loop_macros {}

# Spare cells
# About 1% of the logic cells: 16 clusters in the tiles of a 6 x 6 grid that
# hold the most logic, each of small gates, one flop and a tie-low cell.
set spare_clusters 16
set spare_tiles 6
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_cluster_cells {
    NAND2x1_ASAP7_75t_R 4 NOR2x1_ASAP7_75t_R 4 INVx2_ASAP7_75t_R 3
    AOI21x1_ASAP7_75t_R 2 OAI21x1_ASAP7_75t_R 2 AND2x2_ASAP7_75t_R 1
    OR2x2_ASAP7_75t_R 1 DFFHQNx1_ASAP7_75t_R 1
}

# Power grid
# At 1 GHz, with 3.53 mW for each macro, the released grid drops 2.60% on
# VDD (limit 2.5%), 18.2 mV at the two index register files of the claim
# unit, against 7.0 mV at the next macro and 5.8 mV in the logic. Each file
# is 8.36 um wide, so the core's M5 straps at 5.4 um cross each of its M4
# supply bars once or twice. Straps of their own at 1.08 um cross each bar
# about eight times per net.
set pdn_dense_macro_cells {fakeregfile_64x64}
set pdn_dense_macro_pitch 1.08
