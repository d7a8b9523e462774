# tso_top sign-off configuration
include = "signoff/tso_top.limits.toml"
design = "designs/tso_top.json"
patience = 3

[vars]
build = "build"

[files]
synth = "$build/tso_top/1_synth.v"
def = "$build/tso_top/6_final.def"
gds = "$build/tso_top/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/tso_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tso_top.shift.sdc"]

# macros
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# The partition's SRAMs, simulated inside its RTL
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "core_pll"
lef = "views/core_pll.lef"
lib = { slow = "views/core_pll_ss.lib", typical = "views/core_pll_tt.lib", fast = "views/core_pll_ff.lib" }
model = ["tb/models/core_pll.sv"]

[[macro]]
name = "tso_port"
lef = "$build/tso_port/tso_port.lef"
gds = "$build/tso_port/tso_port.gds"
lib = { slow = "$build/tso_port/tso_port_ss.lib", typical = "$build/tso_port/tso_port_tt.lib", fast = "$build/tso_port/tso_port_ff.lib" }

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in after the floorplan and stitched by location after global placement; the RTL has the scan ports with scan_out tied low; test_mode and scan_en are 0 in functional operation, and the shift mode is tested by the scan shift simulation"

# Lockup latches join the top's chains where they pass from the core tree
# to the fabric tree and from the fabric tree to the reference tree.
[[allow]]
what = "latch"
names = ["scan_chain*_lockup*"]
reason = "scan lockup latches between clock trees, open while the earlier tree's clock is low so that the bit is held for half a cycle; inserted with the scan chains, transparent only in shift"

# The read request's reserved bits are 0 by the interface.
[[allow]]
what = "constant_output"
names = ["rdreq_data[73]", "rdreq_data[74]", "rdreq_data[75]", "rdreq_data[76]", "rdreq_data[77]", "rdreq_data[78]", "rdreq_data[79]", "rdreq_data[80]", "rdreq_data[81]", "rdreq_data[82]", "rdreq_data[83]", "rdreq_data[84]", "rdreq_data[85]", "rdreq_data[86]", "rdreq_data[87]", "rdreq_data[88]", "rdreq_data[89]", "rdreq_data[90]", "rdreq_data[91]", "rdreq_data[92]", "rdreq_data[93]", "rdreq_data[94]", "rdreq_data[95]"]
reason = "rdreq_data[95:73] is reserved and driven 0, as the interface specification gives it"

# crossings
# Checked on the routed top with the partition's own timing views: every
# crossing matches one of these entries, and every entry matches some (2,048
# crossings on release 1.0's top, 2,060 on ECO 1's).
[[crossing]]
scheme = "reset"
from = ["fabric_rst_n", "core_rst_n", "ref_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each released through a reset synchronizer in the domain that sees it"

[[crossing]]
scheme = "reset"
from = ["u_clkrst.core_hold", "u_clkrst.u_fabric_reset_sync.stage2"]
modes = ["func"]
reason = "the core reset, decided in the fabric domain, asserted at once and released through the core's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_pll.lock"]
to = ["u_clkrst.u_lock_sync.*"]
modes = ["func"]
reason = "loss of lock clears the clock gate's enable at once; its return is synchronized to the PLL clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_pll.lock"]
reason = "PLL lock, asynchronous to every clock, synchronized into the fabric and reference domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_desc_fifo*.write_gray", "u_desc_fifo*.read_gray", "u_req.u_request_fifo.write_gray", "u_req.u_request_fifo.read_gray",
        "u_rob.u_notice_fifo.write_gray", "u_rob.u_notice_fifo.read_gray", "u_rpt.u_report_fifo.write_gray", "u_rpt.u_report_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, one bit changing at a time"

[[crossing]]
scheme = "reset"
from = ["u_clkrst.seen_request"]
to = ["u_clkrst.u_seen_chain.*"]
modes = ["func"]
reason = "the core reset sequence's request to the core domain clears the answering chain at once while low; its rise is taken on core edges through the chain"

[[crossing]]
scheme = "synchroniser"
from = ["u_pllctl.u_config_handshake.request", "u_pllctl.u_config_handshake.acknowledge"]
reason = "the PLL settings fetch's request and acknowledge, each held until the other side has answered it; the requesting side stays in reset while the PLL is held, which at power-up outlasts the fabric reset, so it acts only on a request raised after both resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_pllctl.hold_ack", "u_clkrst.load_hold"]
reason = "the PLL hold of a settings load and its acknowledge, each held until it is answered; at power-up the reference reset holds the PLL and lock stays low until that hold has ended, so no power-up value of either releases the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_clkrst.u_seen_chain.stage2"]
reason = "the core domain's answer to the core reset sequence's request, cleared at once while the request is low and set two core edges after it rises, so it stays high until the fabric side has seen it and lowered the request; at power-up the fabric reset holds the request low"

[[crossing]]
scheme = "synchroniser"
from = ["u_clkrst.core_alive"]
reason = "the core out of reset, cleared at once by the core reset, power-up included, and set at the first core edge after its release; the fabric side reads it only after the core domain has answered its request"

[[crossing]]
scheme = "qualified"
from = ["u_desc_fifo*.g_row*", "u_req.u_request_fifo.g_row*", "u_rob.u_notice_fifo.g_row*", "u_rpt.u_report_fifo.g_row*"]
reason = "FIFO words, read only once the synchronized write pointer has passed them"

[[crossing]]
scheme = "qualified"
from = ["u_pllctl.u_config_handshake.held_data"]
reason = "PLL settings, held still from the request's arrival until it falls, and taken only after the acknowledge has crossed back"

# The configuration decode compares a PLL_CFG write with the dividers that
# drive the PLL, registers on the reference clock, without a synchronizer.
# The fabric side takes a write only while it is open, which the core reset
# sequence allows only after the PLL control has fetched its settings,
# enabled the PLL and seen it lock (hold_ack and the lock, both
# synchronized), and the dividers change only while the PLL is held.
[[crossing]]
scheme = "qualified"
from = ["u_pllctl.feedback_divider", "u_pllctl.reference_divider"]
to = ["u_cfg.pll_load"]
reason = "PLL dividers, still from the fetch of the PLL settings until the next hold, read by a PLL_CFG write only while the fabric side is open"

# power
# VDD, VSS and VDDA are fed at their block pins, the bump sites that the
# power grid lays on the M9 straps and on the PLL's VDDA pins.
[power]
mode = "func"

# Release 1.3 targets
# Closure against the layout tool's crosstalk estimate and spare cells, on release 1.1's
# function: at most 34,500 routed cells with the spares (30,490 in 1.2), and at most 4% more
# power on the workload at TT than 1.2's: 293.6 mW in all, at most 12.37 mW of it in the
# top's own cells (the rest is the partitions' and the macros'). The slack that a rebuild
# needs stays in hand at every corner and in both modes. The estimate itself is a project
# check.
[[goal]]
figure = "placed_cells"
max = 34500

[[goal]]
figure = "power_mw"
max = 293.6

[[goal]]
figure = "own_power_mw"
value = "power_mw - macro_power_mw"
max = 12.37

[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.005
