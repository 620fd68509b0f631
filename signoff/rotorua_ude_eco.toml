# Rotorua-UDE sign-off configuration, ECO revision
include = "signoff/rotorua_ude.limits.toml"
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/rotorua_ude.v"
def = "build/eco/flow/6_final.def"
gds = "build/eco/flow/6_final.gds"

# Layout of the base revision as routed
# The ECO adds its cells in free sites and removes the one base cell that it
# leaves without a reader, the tie cell that held event_bits[14] low. It is
# listed by name, so any other removed or moved cell still fails.
[frozen]
start = "build/flow/6_final.def"
keep = ["clock_tree", "pins", "pin_order", "outline", "placement"]
except = ['u_ring_node.event_bits\[14\]$_DFF_P__7136']
reason = "the tie cell that held event_bits[14] low, which the ECO's new input logic replaces"

# Disturbance allowed by the specification
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 200

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"

# SRAM macros: the kit's abstracts and typical timing, with our own models
[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib" }
model = ["macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["macros/fakeregfile_64x64.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rotorua_ude.sdc"]
vars = { TIMING_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/rotorua_ude.sdc"]
vars = { TIMING_MODE = "shift" }

# Port budgets set by the project
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement, and the RTL ties scan_out low"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside reset pins, each sampled by the two-flop reset synchronizer of its own domain"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stable", "u_ring_reset_sync.stable"]
modes = ["func"]
reason = "each domain's synchronized reset goes to the other domain through a two-flop synchronizer in the ring node. A core reset also crosses as a held copy, which the core side keeps until the ring side's view of it returns, and the core half of the crossing stays in reset until that view has gone, so both halves leave a core reset of any width from a common reset state"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_toggle", "u_ring_node.ack_toggle", "u_ring_node.control_enable", "u_ring_node.core_hold", "u_ring_node.u_core_hold_sync.stable"]
gated_by = ["u_ring_node.core_hold", "u_ring_node.core_hold_owed", "u_ring_node.u_core_hold_echo.stable", "u_ring_node.u_core_hold_sync.stable"]
reason = "ring request and core acknowledge toggles, the enable shown in the ring STATUS register, and the held core reset and the ring side's view of it that the core side waits for, which with the core reset clear the toggles' synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_write", "u_ring_node.held_addr", "u_ring_node.held_data"]
reason = "the ring side holds the request from its toggle until the answer, and the core loads it once the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.core_status", "u_ring_node.core_rdata"]
reason = "the core holds the answer from its acknowledge toggle on, and the ring loads it once the synchronized toggle changes"

# Outputs and inputs that the interface fixes
[[allow]]
what = "constant_output"
names = [
    "cq_data[84]", "cq_data[85]", "cq_data[86]", "cq_data[87]", "cq_data[88]", "cq_data[89]", "cq_data[90]", "cq_data[91]",
    "cq_data[92]", "cq_data[93]", "cq_data[94]", "cq_data[95]", "cq_data[144]", "cq_data[145]", "cq_data[146]", "cq_data[147]",
    "cq_data[148]", "cq_data[149]", "cq_data[150]", "cq_data[151]", "cq_data[152]", "cq_data[153]", "cq_data[154]", "cq_data[155]",
    "cq_data[156]", "cq_data[157]", "cq_data[158]", "cq_data[159]", "cq_data[160]", "cq_data[161]", "cq_data[162]", "cq_data[163]",
    "cq_data[164]", "cq_data[165]", "cq_data[166]", "cq_data[167]", "cq_data[168]", "cq_data[169]", "cq_data[170]", "cq_data[171]",
    "cq_data[172]", "cq_data[173]", "cq_data[174]", "cq_data[175]", "cq_data[176]", "cq_data[177]", "cq_data[178]", "cq_data[179]",
    "cq_data[180]", "cq_data[181]", "cq_data[182]", "cq_data[183]", "cq_data[184]", "cq_data[185]", "cq_data[186]", "cq_data[187]",
    "cq_data[188]", "cq_data[189]", "cq_data[190]", "cq_data[191]", "cq_data[192]", "cq_data[193]", "cq_data[194]", "cq_data[195]",
    "cq_data[196]", "cq_data[197]", "cq_data[198]", "cq_data[199]", "cq_data[200]", "cq_data[201]", "cq_data[202]", "cq_data[203]",
    "cq_data[204]", "cq_data[205]", "cq_data[206]", "cq_data[207]", "cq_data[208]", "cq_data[209]", "cq_data[210]", "cq_data[211]",
    "cq_data[212]", "cq_data[213]", "cq_data[214]", "cq_data[215]", "cq_data[216]", "cq_data[217]", "cq_data[218]", "cq_data[219]",
    "cq_data[220]", "cq_data[221]", "cq_data[222]", "cq_data[223]", "cq_data[224]", "cq_data[225]", "cq_data[226]", "cq_data[227]",
    "cq_data[228]", "cq_data[229]", "cq_data[230]", "cq_data[231]", "cq_data[232]", "cq_data[233]", "cq_data[234]", "cq_data[235]",
    "cq_data[236]", "cq_data[237]", "cq_data[238]", "cq_data[239]", "cq_data[240]", "cq_data[241]", "cq_data[242]", "cq_data[243]",
    "cq_data[244]", "cq_data[245]", "cq_data[246]", "cq_data[247]", "cq_data[248]", "cq_data[249]", "cq_data[250]", "cq_data[251]",
    "cq_data[252]", "cq_data[253]", "cq_data[254]", "cq_data[255]"
]
reason = "completion bits 84 to 95 and 144 to 255 are zero in the completion layout"

[[allow]]
what = "constant_output"
names = [
    "dma_offset[13]", "dma_offset[14]", "dma_offset[15]"
]
reason = "the largest byte offset is 4,104 (the GRH and 127 payload beats), so bits 13 to 15 stay zero"

[[allow]]
what = "constant_output"
names = [
    "tx_tkeep[0]", "tx_tkeep[1]", "tx_tkeep[2]", "tx_tkeep[3]", "tx_tkeep[4]", "tx_tkeep[5]", "tx_tkeep[6]", "tx_tkeep[7]",
    "tx_tkeep[8]", "tx_tkeep[9]", "tx_tkeep[10]", "tx_tkeep[11]", "tx_tkeep[12]", "tx_tkeep[13]", "tx_tkeep[14]", "tx_tkeep[15]",
    "tx_tkeep[16]", "tx_tkeep[17]", "tx_tkeep[18]", "tx_tkeep[19]", "tx_tkeep[20]", "tx_tkeep[21]", "tx_tkeep[22]", "tx_tkeep[23]",
    "tx_tkeep[24]", "tx_tkeep[25]", "tx_tkeep[26]", "tx_tkeep[27]", "tx_tkeep[28]", "tx_tkeep[29]"
]
reason = "bytes 0 to 29 are valid in both beats of the 62-byte header"

[[allow]]
what = "unread_input"
names = [
    "wr_data[121]", "wr_data[122]", "wr_data[123]", "wr_data[124]", "wr_data[125]", "wr_data[126]", "wr_data[127]"
]
reason = "reserved bits of the work request"

[[allow]]
what = "unread_input"
names = [
    "fill_data[192]", "fill_data[193]", "fill_data[194]", "fill_data[195]", "fill_data[196]", "fill_data[197]", "fill_data[198]", "fill_data[199]",
    "fill_data[200]", "fill_data[201]", "fill_data[202]", "fill_data[203]", "fill_data[204]", "fill_data[205]", "fill_data[206]", "fill_data[207]",
    "fill_data[208]", "fill_data[209]", "fill_data[210]", "fill_data[211]", "fill_data[212]", "fill_data[213]", "fill_data[214]", "fill_data[215]",
    "fill_data[216]", "fill_data[217]", "fill_data[218]", "fill_data[219]", "fill_data[220]", "fill_data[221]", "fill_data[222]", "fill_data[223]",
    "fill_data[224]", "fill_data[225]", "fill_data[226]", "fill_data[227]", "fill_data[228]", "fill_data[229]", "fill_data[230]", "fill_data[231]",
    "fill_data[232]", "fill_data[233]", "fill_data[234]", "fill_data[235]", "fill_data[236]", "fill_data[237]", "fill_data[238]", "fill_data[239]",
    "fill_data[240]", "fill_data[241]", "fill_data[242]", "fill_data[243]", "fill_data[244]", "fill_data[245]", "fill_data[246]", "fill_data[247]",
    "fill_data[248]", "fill_data[249]", "fill_data[250]", "fill_data[251]", "fill_data[252]", "fill_data[253]", "fill_data[254]", "fill_data[255]"
]
reason = "reserved bits of the address-handle entry"

[[allow]]
what = "unread_input"
names = [
    "rx_tkeep[0]"
]
reason = "keep is contiguous from byte 0 and every beat holds a byte, so bit 0 is always set"

[power]
workload = "test=workload"
