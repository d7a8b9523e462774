{
  "top": "tso_port",
  "files": [
    "rtl/common/tso_pkg.sv",
    "rtl/port/tso_port_pkg.sv",
    "rtl/common/tso_clock_gate.sv",
    "rtl/common/tso_ram_256x128.sv",
    "rtl/common/tso_ram_64x256.sv",
    "rtl/common/tso_reset_sync.sv",
    "rtl/common/tso_sync.sv",
    "rtl/port/tso_csa.sv",
    "rtl/port/tso_sum_words.sv",
    "rtl/port/tso_fifo.sv",
    "rtl/port/tso_intake.sv",
    "rtl/port/tso_qctx.sv",
    "rtl/port/tso_sched.sv",
    "rtl/port/tso_fetch.sv",
    "rtl/port/tso_align.sv",
    "rtl/port/tso_segbuf.sv",
    "rtl/port/tso_hdr.sv",
    "rtl/port/tso_txout.sv",
    "rtl/port/tso_report.sv",
    "rtl/port/tso_port.sv"
  ],
  "inc": [
    "rtl/common"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.853,
      "target_ns": 0.853
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tso_tb",
    "files": [
      "rtl/common/tso_regfile_128x64.sv",
      "rtl/top/tso_*.sv",
      "tb/models/core_pll.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/tso_bench_pkg.sv",
      "tb/tso_host_model.sv",
      "tb/tso_mac_model.sv",
      "tb/tso_report_check.sv",
      "tb/tso_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=ipv6_udp +seed=2",
      "+test=poison +seed=3",
      "+test=mss_limits +seed=4",
      "+test=small_mss_rate +seed=12",
      "+test=backpressure +seed=5",
      "+test=errors +seed=6",
      "+test=review_cases +seed=7",
      "+test=reset_fabric +seed=8",
      "+test=reset_core +seed=9",
      "+test=reset_ref_pll +seed=10",
      "+test=reset_min_length +seed=11 +verilator+rand+reset+2 +verilator+seed+11"
    ],
    "instance": "dut.u_port0"
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tso_port/setup.tcl",
    "sdc": [
      "constraints/tso_port.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
