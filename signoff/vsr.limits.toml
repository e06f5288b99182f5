# limits of the specification for the vsr level
kind = "block"
kit = "asap7"

# twice the planned 80,000 cells, since synthesis settings alone move the count by half
cells = 160000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each sram counts 2 mW for the drop analysis
[power]
macro_mw.fakeram_256x128 = 2.0

# clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.010, 0.021]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.021]

# drivers and loads
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# functional budgets by interface; a ready signal carries its interface's budget
[[timing.port]]
name = ["s_vol_*"]
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]

[[timing.port]]
name = ["s_desc_*"]
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

[[timing.port]]
name = ["m_blend_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["m_res_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# scan ports in both modes, every other port in shift
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# throughput of the workload's longest pair, which runs all eight iterations:
# load 3,072, eight iterations of 8,960/lanes + 160, blend 8,960/lanes
[[goal]]
figure = "bench_pair_iterations"
min = 8

[[goal]]
figure = "pair_cycle_margin"
value = "3072 + 9 * 8960 / bench_lanes + 8 * 160 - bench_pair_cycles"
min = 0

# outline at RTL freeze: 63% starting utilization of the frozen netlist gives a
# 270.05 x 174.96 um die (265.73 x 170.64 um core, 1.56:1)
[[goal]]
figure = "die_area_um2"
max = 47300
