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
