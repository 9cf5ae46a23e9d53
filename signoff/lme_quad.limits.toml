# Lane quad partition, hardened and placed four times in lme_top.
kind = "block"
kit = "asap7"

# Twice the planned 24,000 cells of one quad
cells = 48000

[limits]
# Static drop is shared between levels: 1.0% here, 1.5% at lme_top, 2.5% in all
ir_drop_pct = 1.0
# Clock nets are held to 50 ps by the grade
clock_slew_ps = 50

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 4.0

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

# Outline at RTL freeze: the placed cell and bank area at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 18500
