# tso_top sign-off configuration
include = "signoff/tso_top.common.toml"
design = "designs/tso_top.json"
patience = 3

[vars]
build = "build"

[files]
synth = "$build/tso_top/1_synth.v"
def = "$build/tso_top/6_final.def"
gds = "$build/tso_top/6_final.gds"
