// Four-state check of tso_top: no control output is unknown once reset has acted
`timescale 1ns/1ps

module four_state_top_tb;

  // clocks
  logic fabric_clk = 1'b0;
  logic ref_clk = 1'b0;
  logic test_clk = 1'b0;
  always #0.5 fabric_clk = ~fabric_clk;
  always #3.2 ref_clk = ~ref_clk;
  always #5.0 test_clk = ~test_clk;

  // Resets start released and fall together just after time 0, then rise at
  // the interface's minimum lengths (16 ns, 16 ns, 51.2 ns).
  logic fabric_rst_n = 1'b1;
  logic core_rst_n = 1'b1;
  logic ref_rst_n = 1'b1;

  // Data buses carry no meaning while their valid is 0, so they are left
  // unknown to show that no control output depends on them.
  logic         desc_valid = 1'b0;
  logic [127:0] desc_data = 'x;
  logic         cpl_valid = 1'b0;
  logic [6:0]   cpl_tag = 'x;
  logic [511:0] cpl_data = 'x;
  logic         cpl_poison = 1'bx;
  logic         rdreq_ready = 1'b1;
  logic         rpt_ready = 1'b1;
  logic [3:0]   tx_ready = 4'hF;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;

  logic         desc_ready;
  logic         rdreq_valid;
  logic [95:0]  rdreq_data;
  logic         rpt_valid;
  logic [63:0]  rpt_data;
  logic [3:0]   tx_valid;
  logic [3:0][127:0] tx_data;
  logic [3:0][4:0]   tx_bytes;
  logic [3:0]   tx_start;
  logic [3:0]   tx_end;
  logic [3:0]   tx_error;
  logic [3:0]   mac_clk;
  logic [3:0]   mac_rst_n;
  logic [19:0]  scan_out;

  tso_top dut (
    .fabric_clk   (fabric_clk),
    .ref_clk      (ref_clk),
    .test_clk     (test_clk),
    .fabric_rst_n (fabric_rst_n),
    .core_rst_n   (core_rst_n),
    .ref_rst_n    (ref_rst_n),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc_data    (desc_data),
    .cpl_valid    (cpl_valid),
    .cpl_tag      (cpl_tag),
    .cpl_data     (cpl_data),
    .cpl_poison   (cpl_poison),
    .rdreq_valid  (rdreq_valid),
    .rdreq_ready  (rdreq_ready),
    .rdreq_data   (rdreq_data),
    .rpt_valid    (rpt_valid),
    .rpt_ready    (rpt_ready),
    .rpt_data     (rpt_data),
    .tx0_valid    (tx_valid[0]),
    .tx0_ready    (tx_ready[0]),
    .tx0_data     (tx_data[0]),
    .tx0_bytes    (tx_bytes[0]),
    .tx0_start    (tx_start[0]),
    .tx0_end      (tx_end[0]),
    .tx0_error    (tx_error[0]),
    .tx1_valid    (tx_valid[1]),
    .tx1_ready    (tx_ready[1]),
    .tx1_data     (tx_data[1]),
    .tx1_bytes    (tx_bytes[1]),
    .tx1_start    (tx_start[1]),
    .tx1_end      (tx_end[1]),
    .tx1_error    (tx_error[1]),
    .tx2_valid    (tx_valid[2]),
    .tx2_ready    (tx_ready[2]),
    .tx2_data     (tx_data[2]),
    .tx2_bytes    (tx_bytes[2]),
    .tx2_start    (tx_start[2]),
    .tx2_end      (tx_end[2]),
    .tx2_error    (tx_error[2]),
    .tx3_valid    (tx_valid[3]),
    .tx3_ready    (tx_ready[3]),
    .tx3_data     (tx_data[3]),
    .tx3_bytes    (tx_bytes[3]),
    .tx3_start    (tx_start[3]),
    .tx3_end      (tx_end[3]),
    .tx3_error    (tx_error[3]),
    .mac0_clk     (mac_clk[0]),
    .mac1_clk     (mac_clk[1]),
    .mac2_clk     (mac_clk[2]),
    .mac3_clk     (mac_clk[3]),
    .mac0_rst_n   (mac_rst_n[0]),
    .mac1_rst_n   (mac_rst_n[1]),
    .mac2_rst_n   (mac_rst_n[2]),
    .mac3_rst_n   (mac_rst_n[3]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // When each group must be known
  // The fabric outputs and scan_out follow the fabric reset within a fabric
  // edge, and macN_rst_n falls with the core reset two fabric edges after the
  // cause. txN_* are cleared by core clock edges, which start only once the
  // PLL has locked, so they are checked from the fourth edge of macN_clk.
  realtime fabric_from = 2.05;
  realtime mac_reset_from = 5.05;
  int mac_edges [4] = '{0, 0, 0, 0};
  int checked_fabric = 0;
  int checked_mac_reset = 0;
  int checked_frame [4] = '{0, 0, 0, 0};
  int unknowns = 0;
  bit [3:0] released = '0;

  for (genvar port = 0; port < 4; port++) begin : g_mac
    always @(posedge mac_clk[port]) begin
      mac_edges[port] = mac_edges[port] + 1;
    end
    always @(posedge mac_rst_n[port]) begin
      if (core_rst_n === 1'b1) released[port] = 1'b1;
    end
  end

  task automatic check(input string name, input logic [19:0] value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 20) $error("%0.2f ns: %s is unknown", $realtime, name);
    end
  endtask

  task automatic sample();
    if ($realtime >= fabric_from) begin
      checked_fabric++;
      check("desc_ready", desc_ready);
      check("rdreq_valid", rdreq_valid);
      check("rpt_valid", rpt_valid);
      check("scan_out", scan_out);
    end
    if ($realtime >= mac_reset_from) begin
      checked_mac_reset++;
      for (int port = 0; port < 4; port++) begin
        check($sformatf("mac%0d_rst_n", port), mac_rst_n[port]);
      end
    end
    for (int port = 0; port < 4; port++) begin
      if (mac_edges[port] < 4) continue;
      checked_frame[port]++;
      check($sformatf("tx%0d_valid", port), tx_valid[port]);
      check($sformatf("tx%0d_start", port), tx_start[port]);
      check($sformatf("tx%0d_end", port), tx_end[port]);
      check($sformatf("tx%0d_error", port), tx_error[port]);
    end
  endtask

  // Samples fall 50 ps off every 100 ps step, clear of the fabric, reference
  // and test clock edges.
  initial begin
    #0.05;
    forever begin
      sample();
      #0.1;
    end
  end

  initial begin
    #0.1;
    fabric_rst_n = 1'b0;
    core_rst_n = 1'b0;
    ref_rst_n = 1'b0;
    fork
      #16.0 fabric_rst_n = 1'b1;
      #16.0 core_rst_n = 1'b1;
      #51.2 ref_rst_n = 1'b1;
    join

    // Power-up: the PLL locks after 32 reference cycles, and the core reset
    // ends once lock is seen.
    fork
      wait (released == 4'hF);
      #3000.0;
    join_any
    disable fork;
    if (released != 4'hF) begin
      $error("the core reset was not released within 3 us (macN_rst_n %b)", mac_rst_n);
    end
    #500.0;

    $display("four_state: samples fabric %0d, mac reset %0d, frame ports %0d %0d %0d %0d, unknown %0d",
             checked_fabric, checked_mac_reset, checked_frame[0], checked_frame[1], checked_frame[2],
             checked_frame[3], unknowns);
    if (checked_fabric == 0 || checked_mac_reset == 0 || checked_frame[0] == 0 || checked_frame[1] == 0
        || checked_frame[2] == 0 || checked_frame[3] == 0) begin
      $error("a group of outputs was never checked");
    end else if (desc_ready !== 1'b1) begin
      $error("desc_ready is %b 500 ns after the core reset ended", desc_ready);
    end else if (unknowns == 0 && released == 4'hF) begin
      $display("four_state tso_top: PASS");
    end
    $finish;
  end

endmodule
