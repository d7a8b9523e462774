# Sign-off of the partition tso_port, as the flow builds it
include = "signoff/tso_port.limits.toml"
design = "designs/tso_port.json"

[vars]
build = "build"

[files]
synth = "$build/tso_port/1_synth.v"
def = "$build/tso_port/6_final.def"
gds = "$build/tso_port/6_final.gds"

# SRAMs
# fakeram7_64x256 ships no model, and the bench uses the same two models.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tso_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tso_port.shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into four chains after global placement; the RTL ties scan_out low; test_mode and scan_en are 0 in functional operation, and the shift mode is tested by the scan shift simulation"

# Port budgets of the partition
# The top keeps 300 ps on the band interfaces, whose far ends are registers in its band,
# and 390 ps on the frame port: its own 340 ps budget and 50 ps for its port buffer and
# the wire to the die edge. The constraints derive both.
[[timing.port]]
name = ["desc_*", "rdreq_*", "lane_*", "rpt_*", "scan_in*", "scan_out*", "scan_en"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = ["tx_*"]
modes = ["func"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.39]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Registers that synthesis renames
# Synthesis names the bits of the header rewriter's unpacked field array (read_field, 16
# lanes of 4 bits) by lane and bit, which the RTL check reads as one flat vector and pairs
# only in part. Equivalence checking of the placed netlist with the RTL proves them.
[[retimed]]
registers = ["u_hdr.read_field"]
reason = "synthesis names the bits of the unpacked array read_field by lane and bit; equivalence checking of the placed netlist with the RTL proves them"

# Asynchronous input
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset from the top, taken by the partition's reset synchronizer"

# Structure
[[allow]]
what = "constant_output"
names = ["tx_error"]
reason = "no frame that this design sends is to be discarded, so tx_error stays 0"

# Release 1.3 targets
# Closure against the layout tool's crosstalk estimate and spare cells, on release 1.1's
# function: at most 33,000 routed cells with the spares (29,567 in 1.2), at most 4% more
# power on the workload at TT than 1.2's 49.91 mW, and the slack that a rebuild needs kept
# in hand at every corner and in both modes. The estimate itself is a project check.
[[goal]]
figure = "placed_cells"
max = 33000

[[goal]]
figure = "power_mw"
max = 51.9

[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.005
