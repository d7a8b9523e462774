# tso_top ECO 1 sign-off configuration: a PLL_CFG write of the running dividers is ignored
#
# The same limits and settings as the released top, on the patched RTL and bench and on the
# layout that the ECO step makes from the released top's routed database.
include = "signoff/tso_top.common.toml"
name = "tso_top-eco1"
design = "$build/eco1/tso_top.json"
patience = 3

[vars]
build = "build"

[files]
synth = "$build/eco1/1_synth.v"
def = "$build/eco1/6_final.def"
gds = "$build/eco1/6_final.gds"

# The write compares with the dividers that drive the PLL, registers on the
# reference clock, without a synchroniser: the fabric side takes a write
# only while it is open, which the core reset sequence allows only after the
# PLL control has fetched its settings, enabled the PLL and seen it lock
# (hold_ack and the lock, both synchronised), and the dividers change only
# while the PLL is held.
[[crossing]]
scheme = "qualified"
from = ["u_pllctl.feedback_divider", "u_pllctl.reference_divider"]
to = ["u_cfg.pll_load"]
reason = "PLL dividers, still from the fetch of the PLL settings until the next hold, read by a PLL_CFG write only while the fabric side is open"

[frozen]
start = "$build/tso_top/6_final.def"
keep = ["pins", "outline", "placement", "clock_tree"]
reason = "ECO 1 adds the new cone of one register to the released top's routed layout and moves nothing else"

# Targets on the frozen figures, set from the cone that the comparison of the
# two syntheses gave: one changed register (u_cfg.pll_load), whose new cone
# is 53 cells (24 multiplexer bits of the head beat for the type, address and
# value fields, 12 comparators against the dividers and 17 gates of decode).
# The cone reads 69 nets of the frozen layout.

# The 53 cone cells, and at most 27 from repair: hold and slew on the new
# nets, and ends that the extracted wires put under the flow's hold margin.
[[goal]]
figure = "cells_added"
max = 80

# The old next state of pll_load also enables the PLL_CFG register's clock
# gate, so none of its gates dies.
[[goal]]
figure = "cells_removed"
max = 0

# Repair may resize the drivers of the nets that the cone loads.
[[goal]]
figure = "cells_resized"
max = 10

# Every cell of the frozen layout stays where it is.
[[goal]]
figure = "cells_moved"
max = 0

# The cone's 53 nets, the 69 nets that it reads and the register's old and
# new data nets (124), and at most 76 more for repair.
[[goal]]
figure = "nets_rerouted"
max = 200
