# Yttrialite-TSO top level: the specification's limits.
kind = "block"
kit = "asap7"

# Planned size of the top's own logic, partitions excluded: twice the
# 16,000-cell estimate, because synthesis settings alone move the count
# by half.
cells = 32000

[limits]
# The 2.5% drop limit on VDD and VSS is shared between the levels:
# 2.0% at the top and 0.5% inside a partition. VDDA (2% limit) is held
# to the same 2.0% here.
ir_drop_pct = 2.0

[routing]
# The top routes signals on M1 to M7; M8 and M9 carry power.
top_layer = "M7"

[power]
# Per-SRAM power for IR analysis, and the PLL's draw on VDDA.
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.core_pll = 4.0

# Clocks, by mode.
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.853
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_ref"
modes = ["func"]
period_ns = 6.4
uncertainty_ns = [0.010, 0.200]

[[timing.clock]]
name = "clk_test"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.200]

[[timing.clock]]
# Any other clock (a generated or virtual one) takes the core figures.
name = "*"
uncertainty_ns = [0.010, 0.030]

# Port budgets, functional mode.
[[timing.port]]
name = ["cpl_*", "rdreq_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["desc_*", "rpt_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["tx*"]
modes = ["func"]
input_ns = [0.0, 0.34]
output_ns = [0.0, 0.34]

# Scan shift: every timed port against the 100 MHz test clock.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Neighbours on both sides are adjacent on the die.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# A 64 KB send alone on its port, MSS 1,448, from its first completion
# to the last word of its last frame, in core cycles.
[[goal]]
figure = "bench_send64k_cycles"
max = 4500

# The L's bounding box, set by the row of partitions at 54% utilization,
# fixed at RTL freeze: 340,939 um2 as routed, with 1% for rounding to the
# placement grid.
[[goal]]
figure = "die_area_um2"
max = 344000
