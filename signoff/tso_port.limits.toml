# Yttrialite-TSO partition, placed four times: the specification's limits.
kind = "block"
kit = "asap7"

# Planned size: twice the 23,000-cell estimate, because synthesis
# settings alone move the count by half.
cells = 46000

[limits]
# The partition's share of the 2.5% drop limit on VDD and VSS.
ir_drop_pct = 0.5

[routing]
# Partitions use M1 to M6 only, power included.
top_layer = "M6"
top_supply_layer = "M6"

[power]
# Per-SRAM power for IR analysis.
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_64x256 = 1.5

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.853
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_test"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.200]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.030]

# Outline at the specification's 54% utilization, fixed at RTL freeze:
# about 30,300 um2 as routed, with 1% for rounding to the placement grid.
[[goal]]
figure = "die_area_um2"
max = 30600
