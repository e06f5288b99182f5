include = ["signoff/vsr.limits.toml", "signoff/vsr.sources.toml"]
design = "design.json"

# build folders: the synthesized netlist, the closed database and the recovery
# itself, each moved with -D NAME=FOLDER
[vars]
build = "build/vsr"
closed = "build/vsr/eco"
recovery = "build/vsr_vt"

[files]
synth = "$build/synth/vsr_top.v"
def = "$recovery/vsr_top.def"
gds = "$recovery/vsr_top.gds"

# A change of flavour keeps every footprint and pin, so the cells stay where
# they are and every wire and via is that of the closed database.
[frozen]
start = "$closed/vsr_top.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "The Vt recovery only swaps cells to their RVT or LVT twins, which share footprint and pins."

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

# the synthesized netlist is that of the closed design
[[goal]]
figure = "logic_cells"
max = 120000

# The closed design leaks 1.81 mW at TT in sign-off, 1.55 mW of it in the
# SRAMs, which have no other flavour. The recovery must take off at least
# 55 uW.
[[goal]]
figure = "leakage_power_mw"
max = 1.75
