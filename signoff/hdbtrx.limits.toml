# HDBaseT extender sink, flat full chip in IHP SG13G2.
# Limits of the specification. Timing at slow_1p08V_125C, hold also at fast.

kind = "block"
kit = "ihp-sg13g2"

# About 32,000 cells planned. Synthesis settings alone move the count by
# half, so the ceiling here is twice the plan.
cells = 64000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
# 2% per rail at 1.25 times the sustained 1080p30 4:2:0 power.
# Static drop scales with current, so 2% / 1.25 = 1.6% at the workload's power.
ir_drop_pct = 1.6

[power]
corner = "slow_1p08V_125C"

# No routing layer limit: the requirements fix none for this padded chip,
# whose ports are its bond pads on TopMetal2, and the command counts ports
# against a signal top layer. The plan's rule that signals route on Metal1
# to Metal5 is the project's own and is held by the project's own check.

[decks]
density = true

# Clocks. Setup uncertainty 3% of the period, hold 50 ps.

[[timing.clock]]
name = ["phy_rx_clk", "phy_bc_clk"]
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["pix_clk_in", "pix_clk_out"]
modes = ["func", "mbist"]
period_ns = 13.468
uncertainty_ns = [0.05, 0.404]

[[timing.clock]]
name = ["tck"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

[[timing.clock]]
name = ["*"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["*"]
modes = ["func", "mbist"]
uncertainty_ns = [0.05, 0.404]

# Port budgets. PHY and pixel bus against the pin edge of the PHY clock
# and of the forwarded clocks.

[[timing.port]]
name = ["phy_rx_data*", "phy_rx_dv"]
modes = ["func", "mbist"]
input_ns = [0.0, 6.5]

[[timing.port]]
name = ["phy_bc_data*"]
modes = ["func", "mbist"]
output_ns = [0.0, 6.5]

[[timing.port]]
name = ["pix_data*", "pix_hsync", "pix_vsync", "pix_de"]
modes = ["func", "mbist"]
output_ns = [0.0, 6.0]

# No board clock travels with SPI or the synthesizer port, so their
# budget counts from the mean clock arrival at our own registers.
[[timing.port]]
name = ["spi_*", "syn_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
against = "mean"

[[timing.port]]
name = ["tms", "tdi", "tdo"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

# The kit's tri-state pads are characterized up to 10 pF, their own 0.35 pF
# pin included, so the two tri-state outputs drive at most 9 pF of board.
[[timing.port]]
name = ["spi_miso", "tdo"]
driver = "sg13g2_buf_4"
load_ff = 9000.0

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000.0

[[goal]]
figure = "bench_pixels_per_kcycle"
min = 1000

[[goal]]
figure = "bench_mbist_cycles"
max = 20000

# Outline at RTL freeze: a core of 1820 um square for 52% utilization on the
# final layout, inside a 2680 um square die that the 25 west pads set.
[[goal]]
figure = "die_area_um2"
max = 7182400
