# Aachen-LDC sign-off limits, from the specification (targets at SS 0.63 V 100 C with OCV, held at FF)
kind = "block"
kit = "asap7"

# planned size, corrected by the first full synthesis of the frozen RTL
# (173,158 cells against an early estimate of about 50,000); the check
# allows 1.5 times this
cells = 175000

[limits]
# 3% at 1.25 times the power-virus power; static drop is linear in current,
# so the workload's own power may drop at most 3 / 1.25 = 2.4%
ir_drop_pct = 2.4

[routing]
# signals on M1 to M7, M8 and M9 for power
top_layer = "M7"
top_supply_layer = "M9"

[power]
# the power virus: all eight tile banks busy every cycle, random pixels, continuous fills
workload = "test=virus"
# 4 mW per tile bank at 1 GHz; the four mesh banks (2.5 mW) share the macro name,
# so they are held to the tile banks' figure
macro_mw.fakeram_256x128 = 4.0

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
# AXI4-Lite clock, core_clk divided by two outside the block, synchronous
name = "cfg_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
# scan shift at 100 MHz on both clock ports
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORTS
[[timing.port]]
# AXI4 read port to the NoC bridge
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
# AXI4-Stream to the adjacent scaler
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
# AXI4-Lite, 900 ps of the 2 ns cfg_clk period
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.90]
output_ns = [0.0, 0.90]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.90]
load_ff = 10

[[timing.port]]
# clocks and resets, driven from the SoC
name = "*_clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*_rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
# scan shift: every port against the 10 ns shift clock
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# GOALS
[[goal]]
# 2 pixels per cycle on hits; FIGURE hit_pixels_per_cycle
figure = "bench_min_hit_pixels_per_cycle"
min = 2.0

[[goal]]
# 1.6 pixels per cycle sustained on the reference fisheye mesh; FIGURE sustained_pixels_per_cycle
figure = "bench_min_sustained_pixels_per_cycle"
min = 1.6

[[goal]]
# outline at RTL freeze: the 3:2 die that 54% starting utilization gives,
# 331.29 x 220.86 um
figure = "die_area_um2"
max = 73170
