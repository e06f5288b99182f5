include = ["signoff/vsr.limits.toml", "signoff/vsr.sources.toml"]
design = "$eco1/tree/design_root.json"
# build folders: the recovered database, which is the start, and the ECO
# with its patched tree, each moved with -D NAME=FOLDER
[vars]
recovery = "build/vsr_vt"
eco1 = "build/vsr_eco1"

# files.synth is the released synthesis netlist with the change applied: the
# changed cones of the patched RTL's synthesis brought into it by the same
# plan as into the layout (make eco1-netlist).
[files]
synth = "$eco1/netlist/vsr_top.v"
def = "$eco1/eco/vsr_top.def"
gds = "$eco1/eco/vsr_top.gds"

# The ECO adds its cells in the gaps of the recovered layout and reroutes
# only the nets that changed, so every other cell, the ports, the pins and
# the clock tree stay as they were.
[frozen]
start = "$recovery/vsr_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The first 36 names are the gates of the old cones that drive nothing once
# the changed registers take their new cones. The other 29 are the new
# registers, which join the clock tree at a leaf net of their unit.
except = [
    "_112629_", "_092134_", "_092097_", "_092093_", "_112635_", "_112634_", "_112633_", "_112631_", "_112630_",
    "_112632_", "_103577_", "_103576_", "remap16316", "_091890_", "_112129_", "_112244_", "_112243_", "_112242_",
    "_112128_", "_112127_", "_077975_", "_112119_", "_090916_", "_090826_", "_090825_", "_112104_", "_112103_",
    "_090846_", "_090915_", "_090845_", "_112124_", "_119567_", "_119542_", "hold33233", "_119549_", "_119548_",
    "u_loader.load_lost$_DFF_P_", "u_loader.lost_pairs[0]$_DFF_P_", "u_loader.lost_pairs[1]$_DFF_P_",
    "u_loader.lost_pairs[2]$_DFF_P_", "u_loader.lost_pairs[3]$_DFF_P_", "u_loader.lost_pending$_DFF_P_",
    "u_loader.moving_shape$_DFFE_PP_", "u_loader.segment_beats[0]$_DFFE_PP_", "u_loader.segment_beats[10]$_DFFE_PP_",
    "u_loader.segment_beats[11]$_DFFE_PP_", "u_loader.segment_beats[1]$_DFFE_PP_",
    "u_loader.segment_beats[2]$_DFFE_PP_", "u_loader.segment_beats[3]$_DFFE_PP_",
    "u_loader.segment_beats[4]$_DFFE_PP_", "u_loader.segment_beats[5]$_DFFE_PP_",
    "u_loader.segment_beats[6]$_DFFE_PP_", "u_loader.segment_beats[7]$_DFFE_PP_",
    "u_loader.segment_beats[8]$_DFFE_PP_", "u_loader.segment_beats[9]$_DFFE_PP_", "u_loader.segment_marked$_DFFE_PP_",
    "u_regs.error_counts_seen[6]$_DFFE_PP_", "u_regs.error_counts_seen[7]$_DFFE_PP_", "u_regs.sticky[3]$_DFF_P_",
    "u_seq.lost_marks[0]$_DFF_P_", "u_seq.lost_marks[1]$_DFF_P_", "u_status_cdc.dst_data[82]$_DFF_P_",
    "u_status_cdc.dst_data[83]$_DFF_P_", "u_status_cdc.held_word[82]$_DFF_P_", "u_status_cdc.held_word[83]$_DFF_P_"
]
reason = "The ECO removes the 36 gates of the old cones that no longer drive anything, and adds 29 registers to the leaf clock nets of their units; every other start cell keeps its place and the clock tree keeps its cells and places."

[[mode]]
name = "func"
sdc = ["constraints/vsr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vsr_shift.sdc"]

# the kit's model ORs a write into the old word
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# reset pins
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "Each reset pin is asynchronous and is sampled only by the two-flop chain of its own vsr_reset_sync."

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "Both resets are held inactive while the chains shift, and the reset synchronizer flops shift through their scan muxes like any other flop."

# handshake toggles and reset states between the domains
[[crossing]]
scheme = "synchroniser"
from = ["u_settings_cdc.request_toggle", "u_settings_cdc.acknowledge_toggle", "u_status_cdc.request_toggle", "u_status_cdc.acknowledge_toggle", "rst_crossing", "rst_reg"]
reason = "Each toggle of a word handshake, and each domain's synchronized reset, enters the other domain through a two-flop vsr_sync."

# words held through their handshake
[[crossing]]
scheme = "qualified"
from = ["u_settings_cdc.held_word", "u_status_cdc.held_word"]
reason = "A held word changes only while no toggle is in flight, and the receiving register loads it only on the synchronized toggle."

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The scan flops and chains are inserted and stitched after placement, so the RTL leaves scan_in unread and ties scan_out to 0."

# inputs that the specification ignores
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "The register port takes byte addresses of 32-bit words, so the two low address bits are ignored."

[[allow]]
what = "unread_input"
names = ["reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]"]
reason = "Bits 15 to 12 of a ramp register read as 0, and no other register has a writable field there. Bit 11 clears the sticky lost-mark bit of STATUS."

[[allow]]
what = "unread_input"
names = [
    "s_desc_data[18]", "s_desc_data[19]", "s_desc_data[20]", "s_desc_data[21]", "s_desc_data[22]", "s_desc_data[23]", "s_desc_data[24]", "s_desc_data[25]",
    "s_desc_data[26]", "s_desc_data[27]", "s_desc_data[28]", "s_desc_data[29]", "s_desc_data[30]", "s_desc_data[31]", "s_desc_data[32]", "s_desc_data[33]",
    "s_desc_data[34]", "s_desc_data[35]", "s_desc_data[36]", "s_desc_data[37]", "s_desc_data[38]", "s_desc_data[39]", "s_desc_data[40]", "s_desc_data[41]",
    "s_desc_data[42]", "s_desc_data[43]", "s_desc_data[44]", "s_desc_data[45]", "s_desc_data[46]", "s_desc_data[47]", "s_desc_data[48]", "s_desc_data[49]",
    "s_desc_data[50]", "s_desc_data[51]", "s_desc_data[52]", "s_desc_data[53]", "s_desc_data[54]", "s_desc_data[55]", "s_desc_data[56]", "s_desc_data[57]",
    "s_desc_data[58]", "s_desc_data[59]", "s_desc_data[60]", "s_desc_data[61]", "s_desc_data[62]", "s_desc_data[63]",
]
reason = "Descriptor bits 63 to 18 are reserved and ignored."

# The released synthesis with the change applied is the design's logic.
[[goal]]
figure = "logic_cells"
max = 120000

# The recovered design leaks 1.684 mW at TT in sign-off. The ECO adds 382
# cells, 29 of them SLVT at about 14 nW each and most of the rest RVT, which
# together need a few uW.
[[goal]]
figure = "leakage_power_mw"
max = 1.69

# The change needs 29 registers and 214 gates from the resynthesized netlist
# (the cone plan's figures), and the repair of the new logic adds buffers to
# them. No start cell moves.
[[goal]]
figure = "cells_added"
max = 450

[[goal]]
figure = "cells_removed"
max = 50

[[goal]]
figure = "cells_moved"
max = 0
