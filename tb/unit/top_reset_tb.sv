// Core reset bench: each cause in mid-traffic, the RESET report and desc_ready after it
`timescale 1ns/1ps
module top_reset_tb;

  logic fabric_clk = 1'b0;
  logic ref_clk = 1'b0;
  logic test_clk = 1'b0;
  always #0.5 fabric_clk = ~fabric_clk;
  always #3.2 ref_clk = ~ref_clk;

  logic         fabric_rst_n;
  logic         core_rst_n;
  logic         ref_rst_n;
  logic         desc_valid;
  logic         desc_ready;
  logic [127:0] desc_data;
  logic         cpl_valid;
  logic [6:0]   cpl_tag;
  logic [511:0] cpl_data;
  logic         cpl_poison;
  logic         rdreq_valid;
  logic         rdreq_ready;
  logic [95:0]  rdreq_data;
  logic         rpt_valid;
  logic         rpt_ready;
  logic [63:0]  rpt_data;
  logic [3:0]   tx_valid;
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
    .tx0_ready    (1'b1),
    .tx0_data     (),
    .tx0_bytes    (),
    .tx0_start    (),
    .tx0_end      (),
    .tx0_error    (),
    .tx1_valid    (tx_valid[1]),
    .tx1_ready    (1'b1),
    .tx1_data     (),
    .tx1_bytes    (),
    .tx1_start    (),
    .tx1_end      (),
    .tx1_error    (),
    .tx2_valid    (tx_valid[2]),
    .tx2_ready    (1'b1),
    .tx2_data     (),
    .tx2_bytes    (),
    .tx2_start    (),
    .tx2_end      (),
    .tx2_error    (),
    .tx3_valid    (tx_valid[3]),
    .tx3_ready    (1'b1),
    .tx3_data     (),
    .tx3_bytes    (),
    .tx3_start    (),
    .tx3_end      (),
    .tx3_error    (),
    .mac0_clk     (mac_clk[0]),
    .mac1_clk     (mac_clk[1]),
    .mac2_clk     (mac_clk[2]),
    .mac3_clk     (mac_clk[3]),
    .mac0_rst_n   (mac_rst_n[0]),
    .mac1_rst_n   (mac_rst_n[1]),
    .mac2_rst_n   (mac_rst_n[2]),
    .mac3_rst_n   (mac_rst_n[3]),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  int errors = 0;
  int checks = 0;

  task automatic check(bit condition, string message);
    checks++;
    if (!condition) begin
      $display("%t ERROR %s", $realtime, message);
      errors++;
    end
  endtask

  longint fabric_edge = 0;
  always @(posedge fabric_clk) fabric_edge <= fabric_edge + 1;

  // host: descriptors
  logic [127:0] desc_queue [$];
  bit           send_posted [logic [15:0]];
  int           send_port [logic [15:0]];
  bit           port_busy [4];
  logic [15:0]  next_cookie = 16'd1;
  bit           traffic = 1'b0;

  always @(posedge fabric_clk) begin
    if (desc_valid && desc_ready) begin
      automatic logic [127:0] beat = desc_queue.pop_front();
      if (beat[127:124] == 4'd1) begin
        send_posted[beat[79:64]] = 1'b1;
      end
    end
    desc_valid <= (desc_queue.size() != 0);
    if (desc_queue.size() != 0) begin
      desc_data <= desc_queue[0];
    end
  end

  function automatic logic [127:0] send_beat(int port, int queue, logic [16:0] length, logic [15:0] cookie, logic [63:0] address);
    return {4'd1, 2'(port), 6'(queue), 14'd1448, length, 5'd0, cookie, address};
  endfunction

  function automatic logic [127:0] register_beat(logic [7:0] address, logic [31:0] value);
    return {4'd4, 2'd0, 6'd0, address, 76'd0, value};
  endfunction

  function automatic logic [127:0] setup_beat(int port, int queue);
    return {4'd2, 2'(port), 6'(queue), 4'd0, 8'd54, 7'd14, 7'd34, 1'b0, 1'b0, 88'd0};
  endfunction

  // Ethernet, IPv4 and TCP headers, 54 bytes, in the first template beats
  function automatic logic [127:0] template_data(int beat);
    logic [1023:0] bytes;
    bytes = '0;
    for (int i = 0; i < 128; i++) bytes[8*i +: 8] = 8'(i * 7 + 3);
    bytes[8*12 +: 8] = 8'h08;
    bytes[8*13 +: 8] = 8'h00;
    bytes[8*14 +: 8] = 8'h45;
    bytes[8*23 +: 8] = 8'd6;
    bytes[8*46 +: 8] = 8'h50;
    return bytes[128*beat +: 128];
  endfunction

  // Every port's queue gets its setup and template again after each RESET report.
  bit needs_setup = 1'b1;

  always @(posedge fabric_clk) begin
    if (traffic && needs_setup && !awaiting_reset_report && desc_queue.size() == 0) begin
      for (int p = 0; p < 4; p++) begin
        desc_queue.push_back(setup_beat(p, p));
        desc_queue.push_back({4'd3, 2'(p), 6'(p), 116'd0});
        for (int b = 0; b < 8; b++) desc_queue.push_back(template_data(b));
      end
      needs_setup = 1'b0;
    end
  end

  // keep one send in flight on every port
  always @(posedge fabric_clk) begin
    if (traffic && !needs_setup && desc_queue.size() == 0) begin
      for (int p = 0; p < 4; p++) begin
        if (!port_busy[p]) begin
          automatic logic [15:0] cookie = next_cookie;
          next_cookie = next_cookie + 16'd1;
          port_busy[p] = 1'b1;
          send_port[cookie] = p;
          desc_queue.push_back(send_beat(p, p, 17'($urandom_range(1, 12000)), cookie,
                                         {32'h0, $urandom} & 64'hffff_ffc0 | 64'($urandom_range(0, 63))));
          break;
        end
      end
    end
  end

  // host: reports
  bit  take_reports = 1'b1;
  bit  awaiting_reset_report = 1'b0;
  int  reset_reports = 0;
  int  done_reports = 0;
  int  done_since_reset = 0;

  always @(posedge fabric_clk) begin
    if (rpt_valid && rpt_ready) begin
      automatic logic [3:0] code = rpt_data[63:60];
      automatic logic [15:0] cookie = rpt_data[15:0];
      if (code == 4'd7) begin
        check(rpt_data == {4'd7, 60'd0}, $sformatf("RESET report %h", rpt_data));
        check(awaiting_reset_report, "RESET report without a core reset");
        awaiting_reset_report = 1'b0;
        reset_reports++;
        done_since_reset = 0;
        needs_setup = 1'b1;
        desc_queue.delete();
        send_posted.delete();
        send_port.delete();
        for (int p = 0; p < 4; p++) port_busy[p] = 1'b0;
      end else begin
        check(!awaiting_reset_report, $sformatf("report %h before the RESET report", rpt_data));
        check(code == 4'd0, $sformatf("unexpected report %h", rpt_data));
        check(send_posted.exists(cookie), $sformatf("report for cookie %0d that is not outstanding", cookie));
        if (send_posted.exists(cookie)) begin
          port_busy[send_port[cookie]] = 1'b0;
          send_posted.delete(cookie);
          send_port.delete(cookie);
        end
        done_reports++;
        done_since_reset++;
      end
    end
    rpt_ready <= take_reports && ($urandom_range(0, 3) != 0);
  end

  // host: requests and completions
  typedef struct {
    longint     due;
    logic [6:0] tag;
  } completion_t;

  completion_t pending [$];
  bit          tag_out [128];
  int          outstanding = 0;
  bit          take_requests = 1'b1;
  int          latency_max = 200;

  always @(posedge fabric_clk) begin
    cpl_valid <= 1'b0;
    if (!fabric_rst_n) begin
      pending.delete();
      for (int i = 0; i < 128; i++) tag_out[i] = 1'b0;
      outstanding = 0;
    end else begin
      if (rdreq_valid && rdreq_ready) begin
        automatic completion_t c;
        c.tag = rdreq_data[64:58];
        c.due = fabric_edge + $urandom_range(20, latency_max);
        check(!tag_out[c.tag], $sformatf("tag %0d requested while outstanding", c.tag));
        tag_out[c.tag] = 1'b1;
        outstanding++;
        pending.push_back(c);
      end
      for (int i = 0; i < pending.size(); i++) begin
        if (pending[i].due <= fabric_edge) begin
          cpl_valid  <= 1'b1;
          cpl_tag    <= pending[i].tag;
          cpl_data   <= {16{$urandom}};
          cpl_poison <= 1'b0;
          tag_out[pending[i].tag] = 1'b0;
          outstanding--;
          pending.delete(i);
          break;
        end
      end
    end
    rdreq_ready <= take_requests && ($urandom_range(0, 3) != 0);
  end

  // While the core is in reset no port takes or offers a transfer
  always @(posedge fabric_clk) begin
    if (fabric_edge > 4 && mac_rst_n != 4'hf) begin
      checks++;
      if (desc_ready || rdreq_valid || rpt_valid) begin
        $display("%t ERROR port open in core reset: desc_ready %b rdreq_valid %b rpt_valid %b",
                 $realtime, desc_ready, rdreq_valid, rpt_valid);
        errors++;
      end
    end
    if (awaiting_reset_report) begin
      checks++;
      if (desc_ready) begin
        $display("%t ERROR desc_ready before the RESET report was taken", $realtime);
        errors++;
      end
    end
  end

  // Frame ports are seen at the MAC clock. The partition registers its reset
  // once more before the frame output, so txN_valid falls by the second MAC
  // clock edge in the core reset and stays low. Every core reset, power-up
  // included, lasts at least four core edges, the releasing one included.
  int mac_edges_in_reset [4] = '{0, 0, 0, 0};

  for (genvar p = 0; p < 4; p++) begin : g_mac
    always @(posedge mac_clk[p]) begin
      if (mac_rst_n[p]) begin
        if (mac_edges_in_reset[p] > 0) begin
          check(mac_edges_in_reset[p] >= 4, $sformatf("mac%0d_rst_n rose after %0d core edges in reset", p,
                                                      mac_edges_in_reset[p]));
        end
        mac_edges_in_reset[p] = 0;
      end else begin
        if (mac_edges_in_reset[p] > 1) begin
          checks++;
          if (tx_valid[p]) begin
            $display("%t ERROR tx%0d_valid in core reset", $realtime, p);
            errors++;
          end
        end
        mac_edges_in_reset[p]++;
      end
    end
  end

  // core reset edges
  realtime mac_fall_time = 0;
  realtime mac_rise_time = 0;
  realtime enable_fall_time = 0;
  int      core_resets = 0;

  always @(negedge mac_rst_n[0]) begin
    mac_fall_time = $realtime;
  end

  always @(posedge mac_rst_n[0]) begin
    mac_rise_time = $realtime;
    core_resets++;
    check(mac_rst_n == 4'hf, "MAC resets rise apart");
    check(outstanding == 0, $sformatf("core reset released with %0d blocks outstanding", outstanding));
    check(dut.u_clkrst.fabric_open == 1'b0, "fabric side open before the core reset ended");
    awaiting_reset_report = 1'b1;
  end

  always @(negedge dut.u_pll.enable) begin
    enable_fall_time = $realtime;
  end

  // A cause is applied with requests and reports held on the ports, so that
  // the handshakes fall in the middle of an offered transfer.
  // Causes are applied half a fabric cycle after an edge.
  task automatic hold_ports();
    take_requests = 1'b0;
    take_reports  = 1'b0;
    repeat (60) @(posedge fabric_clk);
    @(negedge fabric_clk);
  endtask

  task automatic free_ports();
    take_requests = 1'b1;
    take_reports  = 1'b1;
  endtask

  task automatic expect_closed(string cause, int edges, realtime started);
    automatic bit offered = rdreq_valid;
    for (int i = 0; i < edges; i++) @(posedge fabric_clk);
    #0.01;
    check(!desc_ready && !rdreq_valid && !rpt_valid,
          $sformatf("%s: ports still open %0d edges after the cause", cause, edges));
    check(offered || !take_requests, $sformatf("%s: no request was on offer", cause));
  endtask

  task automatic expect_recovery(string cause, realtime started, bit core_first);
    automatic int resets_before = core_resets;
    automatic int waited = 0;
    while (core_resets == resets_before && waited < 20000) begin
      @(posedge fabric_clk);
      waited++;
    end
    check(core_resets > resets_before, $sformatf("%s: the core never left reset", cause));
    if (core_first) begin
      check(mac_fall_time >= started, $sformatf("%s: macN_rst_n did not fall", cause));
    end
    // the host takes the RESET report late, desc_ready must wait
    take_reports = 1'b0;
    repeat (30) @(posedge fabric_clk);
    check(rpt_valid && rpt_data[63:60] == 4'd7, $sformatf("%s: no RESET report on offer", cause));
    check(!desc_ready, $sformatf("%s: desc_ready before the RESET report", cause));
    take_reports = 1'b1;
    waited = 0;
    while (awaiting_reset_report && waited < 1000) begin
      @(posedge fabric_clk);
      waited++;
    end
    check(!awaiting_reset_report, $sformatf("%s: RESET report never taken", cause));
    waited = 0;
    while (!desc_ready && waited < 100) begin
      @(posedge fabric_clk);
      waited++;
    end
    check(desc_ready, $sformatf("%s: desc_ready stayed low after the RESET report", cause));
    waited = 0;
    while (done_since_reset < 8 && waited < 100000) begin
      @(posedge fabric_clk);
      waited++;
    end
    check(done_since_reset >= 8, $sformatf("%s: traffic did not resume (%0d sends)", cause, done_since_reset));
    $display("%t %s: core reset %.1f ns, %0d sends done after it", $realtime, cause, mac_rise_time - mac_fall_time, done_since_reset);
  endtask

  initial begin
    realtime started;

    fabric_rst_n = 1'b0;
    core_rst_n   = 1'b0;
    ref_rst_n    = 1'b0;
    desc_valid   = 1'b0;
    desc_data    = '0;
    cpl_valid    = 1'b0;
    cpl_tag      = '0;
    cpl_data     = '0;
    cpl_poison   = 1'b0;
    rdreq_ready  = 1'b0;
    rpt_ready    = 1'b0;
    for (int p = 0; p < 4; p++) port_busy[p] = 1'b0;
    for (int i = 0; i < 128; i++) tag_out[i] = 1'b0;

    // power-up
    repeat (20) @(posedge ref_clk);
    ref_rst_n = 1'b1;
    repeat (3) @(posedge fabric_clk);
    fabric_rst_n = 1'b1;
    core_rst_n   = 1'b1;
    started = $realtime;
    traffic = 1'b1;
    expect_recovery("power-up", started, 1'b0);
    check(dut.u_pll.fb_div == 8'd15 && dut.u_pll.ref_div == 4'd2, "PLL dividers not at their reset value");

    // core_rst_n, 16 fabric cycles
    hold_ports();
    started = $realtime;
    core_rst_n = 1'b0;
    expect_closed("core_rst_n", 2, started);
    repeat (13) @(posedge fabric_clk);
    core_rst_n = 1'b1;
    free_ports();
    check(mac_fall_time > started, "core_rst_n: macN_rst_n did not fall");
    expect_recovery("core_rst_n", started, 1'b1);

    // fabric_rst_n, 16 fabric cycles
    hold_ports();
    started = $realtime;
    fabric_rst_n = 1'b0;
    #0.01;
    check(!desc_ready && !rdreq_valid && !rpt_valid, "fabric_rst_n: ports not closed at once");
    check(mac_rst_n == 4'h0, "fabric_rst_n: macN_rst_n not low at once");
    expect_closed("fabric_rst_n", 1, started);
    repeat (15) @(posedge fabric_clk);
    fabric_rst_n = 1'b1;
    free_ports();
    expect_recovery("fabric_rst_n", started, 1'b1);

    // ref_rst_n, 8 reference cycles
    hold_ports();
    started = $realtime;
    ref_rst_n = 1'b0;
    expect_closed("ref_rst_n", 2, started);
    repeat (9) @(posedge ref_clk);
    ref_rst_n = 1'b1;
    free_ports();
    expect_recovery("ref_rst_n", started, 1'b1);
    check(enable_fall_time > mac_fall_time && mac_fall_time > started, "ref_rst_n: the PLL stopped before the core reset");

    // PLL settings load, to 14/2 and back
    desc_queue.push_back(register_beat(8'h00, 32'h0000_020e));
    started = $realtime;
    expect_recovery("PLL_CFG 14/2", started, 1'b1);
    check(enable_fall_time > mac_fall_time && mac_fall_time > started, "PLL_CFG: the PLL stopped before the core reset");
    check(dut.u_pll.fb_div == 8'd14 && dut.u_pll.ref_div == 4'd2, "PLL dividers not loaded with 14/2");
    desc_queue.push_back(register_beat(8'h10, 32'h0000_0203));
    repeat (2000) @(posedge fabric_clk);
    check(dut.u_pll.fb_div == 8'd14, "a write to an unused address moved the PLL");
    desc_queue.push_back(register_beat(8'h00, 32'h0000_020f));
    started = $realtime;
    expect_recovery("PLL_CFG 15/2", started, 1'b1);
    check(dut.u_pll.fb_div == 8'd15 && dut.u_pll.ref_div == 4'd2, "PLL dividers not loaded with 15/2");

    // lock loss
    hold_ports();
    started = $realtime;
    force dut.pll_lock = 1'b0;
    expect_closed("lock loss", 3, started);
    repeat (40) @(posedge fabric_clk);
    release dut.pll_lock;
    free_ports();
    expect_recovery("lock loss", started, 1'b1);

    // lock loss with an idle host: every send reported and every request
    // answered, so that nothing holds the release once lock is back
    traffic = 1'b0;
    begin
      automatic int waited = 0;
      while ((send_posted.size() != 0 || desc_queue.size() != 0 || outstanding != 0) && waited < 100000) begin
        @(posedge fabric_clk);
        waited++;
      end
    end
    check(send_posted.size() == 0 && outstanding == 0, "lock loss, idle host: the host did not go idle");
    repeat (200) @(posedge fabric_clk);
    @(negedge fabric_clk);
    started = $realtime;
    force dut.pll_lock = 1'b0;
    repeat (4) @(posedge fabric_clk);
    #0.01;
    check(!desc_ready && !rdreq_valid && !rpt_valid, "lock loss, idle host: ports still open 4 edges after the cause");
    #1500;
    release dut.pll_lock;
    traffic = 1'b1;
    expect_recovery("lock loss, idle host", started, 1'b1);

    // core_rst_n again with a long host latency, so completions arrive in the reset
    latency_max = 600;
    repeat (500) @(posedge fabric_clk);
    started = $realtime;
    core_rst_n = 1'b0;
    repeat (16) @(posedge fabric_clk);
    core_rst_n = 1'b1;
    expect_recovery("core_rst_n with late completions", started, 1'b1);
    latency_max = 200;

    // drain
    traffic = 1'b0;
    begin
      automatic int waited = 0;
      while ((send_posted.size() != 0 || desc_queue.size() != 0) && waited < 100000) begin
        @(posedge fabric_clk);
        waited++;
      end
    end
    check(send_posted.size() == 0, $sformatf("%0d sends never reported", send_posted.size()));

    $display("core resets %0d, RESET reports %0d, DONE reports %0d", core_resets, reset_reports, done_reports);
    check(core_resets == 9 && reset_reports == 9, "core resets and RESET reports do not match the causes applied");
    if (errors == 0) begin
      $display("top_reset: PASS, %0d checks", checks);
    end else begin
      $display("top_reset: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
