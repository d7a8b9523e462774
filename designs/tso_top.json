{
  "top": "tso_top",
  "files": [
    "rtl/common/tso_pkg.sv",
    "rtl/port/tso_port_pkg.sv",
    "rtl/common/tso_clock_gate.sv",
    "rtl/common/tso_ram_256x128.sv",
    "rtl/common/tso_ram_64x256.sv",
    "rtl/common/tso_regfile_128x64.sv",
    "rtl/common/tso_reset_sync.sv",
    "rtl/common/tso_sync.sv",
    "rtl/port/tso_align.sv",
    "rtl/port/tso_csa.sv",
    "rtl/port/tso_fetch.sv",
    "rtl/port/tso_fifo.sv",
    "rtl/port/tso_hdr.sv",
    "rtl/port/tso_intake.sv",
    "rtl/port/tso_port.sv",
    "rtl/port/tso_qctx.sv",
    "rtl/port/tso_report.sv",
    "rtl/port/tso_sched.sv",
    "rtl/port/tso_segbuf.sv",
    "rtl/port/tso_sum_words.sv",
    "rtl/port/tso_txout.sv",
    "rtl/top/core_pll.sv",
    "rtl/top/tso_cfg.sv",
    "rtl/top/tso_clkrst.sv",
    "rtl/top/tso_clock_mux.sv",
    "rtl/top/tso_first_set.sv",
    "rtl/top/tso_gray_fifo.sv",
    "rtl/top/tso_handshake.sv",
    "rtl/top/tso_load_register.sv",
    "rtl/top/tso_pllctl.sv",
    "rtl/top/tso_rdarb.sv",
    "rtl/top/tso_req.sv",
    "rtl/top/tso_rob.sv",
    "rtl/top/tso_rpt.sv",
    "rtl/top/tso_rr_arbiter.sv",
    "rtl/top/tso_top.sv",
    "rtl/top/tso_xbar.sv"
  ],
  "inc": [
    "rtl/common"
  ],
  "clocks": [
    {
      "port": "fabric_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ref_clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    },
    {
      "port": "test_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "fabric_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "core_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ref_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tso_tb",
    "files": [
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
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/reference.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeram7_64x256",
    "core_pll",
    "tso_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/tso_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_send64k_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
