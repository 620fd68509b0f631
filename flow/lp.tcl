# Layout settings of the low-power revision at 850 MHz
#
# Sourced at the end of settings.tcl when LOW_POWER is 1; each entry
# replaces a released setting or turns on a step that the released flow
# leaves out. Every limit of the 850 MHz grade holds, so the timing settings
# stay the released ones.

# Macro clock gates
# Every macro clock pin sits behind a clock gate in its SRAM wrapper. The
# tree script finds the gated pins by query and puts each gate where the
# released tree puts the macro's own buffer: on the parent net of the leaf
# buffer of the nearest register. The gate takes this cell, whose drive into
# a 23 fF pin at SS (35 ps delay, 38 ps transition) is that of the 12x clock
# buffer that the released tree used there (34 ps, 30 ps); the x1 gate of
# the RTL gives 134 ps and 268 ps.
set macro_gate_cell ICGx8DC_ASAP7_75t_L

# Spare cells
# The 1 GHz grade's set, so that this revision can take metal-only changes:
# 16 clusters in the tiles of a 6 x 6 grid that hold the most logic, each of
# small gates, one flop and a tie-low cell.
set spare_clusters 16
set spare_tiles 6
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_cluster_cells {
    NAND2x1_ASAP7_75t_R 4 NOR2x1_ASAP7_75t_R 4 INVx2_ASAP7_75t_R 3
    AOI21x1_ASAP7_75t_R 2 OAI21x1_ASAP7_75t_R 2 AND2x2_ASAP7_75t_R 1
    OR2x2_ASAP7_75t_R 1 DFFHQNx1_ASAP7_75t_R 1
}
