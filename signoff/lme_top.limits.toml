# Top level of the engine, with four lme_quad partitions.
kind = "block"
kit = "asap7"

# Twice the planned 12,000 cells of the top's own logic
cells = 24000

[limits]
# Static drop is shared between levels: 1.5% here, 1.0% in each quad, 2.5% in all
ir_drop_pct = 1.5
# Clock nets are held to 50 ps by the grade
clock_slew_ps = 50

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_256x32 = 1.5

[timing]
# Data nets are held to 80 ps by the grade
max_slew_ns = 0.080

# Functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.94117
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "phy_clk"
modes = ["func"]
period_ns = 3.7647
uncertainty_ns = [0.008, 0.110]

# Scan shift mode, both clock ports at 200 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "phy_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.110]

# Port budgets in functional mode, against core_clk except the margin codes (phy_clk)
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "fwd_*"
modes = ["func"]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "mrg_*"
modes = ["func"]
output_ns = [0.0, 1.500]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Figures printed by the testbench as FIGURE lines
[[goal]]
figure = "bench_max_result_latency_cycles"
max = 1500

[[goal]]
figure = "bench_max_lane_latency_cycles"
max = 4

[[goal]]
figure = "bench_max_lane_latency_spread_cycles"
max = 0

[[goal]]
figure = "bench_max_min_dwell_stall_cycles"
max = 0

[[goal]]
figure = "bench_min_accepted_word_ratio"
min = 1.0

# Outline at RTL freeze: four quads, the strip and every channel at its 12 um limit
[[goal]]
figure = "die_area_um2"
max = 106300
