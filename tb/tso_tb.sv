// Self-checking top-level testbench of tso_top; runs are chosen by +test=NAME and +seed=N
`timescale 1ns / 1ps

module tso_tb;
  import tso_bench_pkg::*;

  // clocks
  logic fabric_clk = 1'b0;
  logic ref_clk = 1'b0;
  logic test_clk = 1'b0;
  logic test_clock_on = 1'b0;

  realtime fabric_half = 0.5;

  always #(fabric_half) fabric_clk = ~fabric_clk;
  always #3.2 ref_clk = ~ref_clk;
  always #5.0 test_clk = test_clock_on ? ~test_clk : 1'b0;

  // ports
  logic         fabric_rst_n = 1'b1;
  logic         core_rst_n = 1'b1;
  logic         ref_rst_n = 1'b1;
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [127:0] desc_data = '0;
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
  logic [3:0]   tx_ready;
  logic [127:0] tx_data [4];
  logic [4:0]   tx_bytes [4];
  logic [3:0]   tx_start;
  logic [3:0]   tx_end;
  logic [3:0]   tx_error;
  logic [3:0]   mac_clk;
  logic [3:0]   mac_rst_n;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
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

  // epochs: a core reset ends one, and its RESET report closes it
  logic [7:0] epoch = 8'd0;
  logic closing = 1'b1;
  logic ports_quiet = 1'b1;
  logic requests_quiet = 1'b1;
  longint quiet_from = 0;
  longint fabric_cycles = 0;
  int resets_seen = 0;
  bit [3:0] mac_reset_seen = '0;
  int errors = 0;

  // helpers
  tso_host_model u_host (
    .clk         (fabric_clk),
    .host_rst_n  (fabric_rst_n),
    .rdreq_valid (rdreq_valid),
    .rdreq_ready (rdreq_ready),
    .rdreq_data  (rdreq_data),
    .cpl_valid   (cpl_valid),
    .cpl_tag     (cpl_tag),
    .cpl_data    (cpl_data),
    .cpl_poison  (cpl_poison),
    .epoch       (epoch),
    .closing     (closing)
  );

  tso_report_check u_reports (
    .clk        (fabric_clk),
    .rpt_valid  (rpt_valid),
    .rpt_ready  (rpt_ready),
    .rpt_data   (rpt_data),
    .epoch      (epoch),
    .closing    (closing),
    .only_reset (ports_quiet && fabric_cycles >= quiet_from)
  );

  tso_mac_model #(.PORT(0)) u_mac0 (
    .mac_clk (mac_clk[0]), .mac_rst_n (mac_rst_n[0]), .tx_valid (tx_valid[0]), .tx_ready (tx_ready[0]),
    .tx_data (tx_data[0]), .tx_bytes (tx_bytes[0]), .tx_start (tx_start[0]), .tx_end (tx_end[0]),
    .tx_error (tx_error[0]), .epoch (epoch), .closing (closing), .ready_segments (u_host.ready_segments),
    .measure_running (u_host.measure_started)
  );

  tso_mac_model #(.PORT(1)) u_mac1 (
    .mac_clk (mac_clk[1]), .mac_rst_n (mac_rst_n[1]), .tx_valid (tx_valid[1]), .tx_ready (tx_ready[1]),
    .tx_data (tx_data[1]), .tx_bytes (tx_bytes[1]), .tx_start (tx_start[1]), .tx_end (tx_end[1]),
    .tx_error (tx_error[1]), .epoch (epoch), .closing (closing), .ready_segments (u_host.ready_segments),
    .measure_running (u_host.measure_started)
  );

  tso_mac_model #(.PORT(2)) u_mac2 (
    .mac_clk (mac_clk[2]), .mac_rst_n (mac_rst_n[2]), .tx_valid (tx_valid[2]), .tx_ready (tx_ready[2]),
    .tx_data (tx_data[2]), .tx_bytes (tx_bytes[2]), .tx_start (tx_start[2]), .tx_end (tx_end[2]),
    .tx_error (tx_error[2]), .epoch (epoch), .closing (closing), .ready_segments (u_host.ready_segments),
    .measure_running (u_host.measure_started)
  );

  tso_mac_model #(.PORT(3)) u_mac3 (
    .mac_clk (mac_clk[3]), .mac_rst_n (mac_rst_n[3]), .tx_valid (tx_valid[3]), .tx_ready (tx_ready[3]),
    .tx_data (tx_data[3]), .tx_bytes (tx_bytes[3]), .tx_start (tx_start[3]), .tx_end (tx_end[3]),
    .tx_error (tx_error[3]), .epoch (epoch), .closing (closing), .ready_segments (u_host.ready_segments),
    .measure_running (u_host.measure_started)
  );

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) $display("ERROR %0t bench: %s", $time, message);
  endtask

  // port access by number
  function automatic int mac_left(input int port);
    case (port)
      0: return u_mac0.left();
      1: return u_mac1.left();
      2: return u_mac2.left();
      default: return u_mac3.left();
    endcase
  endfunction

  function automatic int mac_frames(input int port);
    case (port)
      0: return u_mac0.frames_done;
      1: return u_mac1.frames_done;
      2: return u_mac2.frames_done;
      default: return u_mac3.frames_done;
    endcase
  endfunction

  function automatic int mac_words(input int port);
    case (port)
      0: return u_mac0.words_done;
      1: return u_mac1.words_done;
      2: return u_mac2.words_done;
      default: return u_mac3.words_done;
    endcase
  endfunction

  function automatic longint mac_cycles(input int port);
    case (port)
      0: return u_mac0.cycles;
      1: return u_mac1.cycles;
      2: return u_mac2.cycles;
      default: return u_mac3.cycles;
    endcase
  endfunction

  function automatic bit mac_in_frame(input int port);
    case (port)
      0: return u_mac0.in_frame;
      1: return u_mac1.in_frame;
      2: return u_mac2.in_frame;
      default: return u_mac3.in_frame;
    endcase
  endfunction

  function automatic int mac_frames_open(input int port, input logic [15:0] cookie);
    case (port)
      0: return u_mac0.frames_open(cookie);
      1: return u_mac1.frames_open(cookie);
      2: return u_mac2.frames_open(cookie);
      default: return u_mac3.frames_open(cookie);
    endcase
  endfunction

  function automatic bit mac_cut(input int port, input logic [15:0] cookie);
    case (port)
      0: return u_mac0.cut[cookie];
      1: return u_mac1.cut[cookie];
      2: return u_mac2.cut[cookie];
      default: return u_mac3.cut[cookie];
    endcase
  endfunction

  function automatic int mac_hold(input int port);
    case (port)
      0: return u_mac0.hold_left;
      1: return u_mac1.hold_left;
      2: return u_mac2.hold_left;
      default: return u_mac3.hold_left;
    endcase
  endfunction

  task automatic mac_ready(input int port, input int mode, input int percent, input int hold);
    case (port)
      0: begin u_mac0.ready_mode = mode; u_mac0.ready_percent = percent; u_mac0.hold_left = hold; end
      1: begin u_mac1.ready_mode = mode; u_mac1.ready_percent = percent; u_mac1.hold_left = hold; end
      2: begin u_mac2.ready_mode = mode; u_mac2.ready_percent = percent; u_mac2.hold_left = hold; end
      default: begin u_mac3.ready_mode = mode; u_mac3.ready_percent = percent; u_mac3.hold_left = hold; end
    endcase
  endtask

  task automatic mac_log(input int port, output int log [$]);
    case (port)
      0: log = u_mac0.frame_log;
      1: log = u_mac1.frame_log;
      2: log = u_mac2.frame_log;
      default: log = u_mac3.frame_log;
    endcase
  endtask

  function automatic int frames_left();
    return mac_left(0) + mac_left(1) + mac_left(2) + mac_left(3);
  endfunction

  // +trace prints every transfer at the fabric ports
  bit trace = 1'b0;

  always @(posedge fabric_clk) begin
    if (trace && desc_valid && desc_ready) $display("TRACE %t desc %h", $time, desc_data);
    if (trace && rpt_valid && rpt_ready) $display("TRACE %t rpt %h", $time, rpt_data);
    if (trace && rdreq_valid && rdreq_ready) $display("TRACE %t rdreq %h", $time, rdreq_data);
    if (trace && cpl_valid) $display("TRACE %t cpl tag %0d", $time, cpl_tag);
  end

  // port checks while the core is in reset, and the fabric cycle count
  always @(posedge fabric_clk) begin
    fabric_cycles++;
    if (ports_quiet && fabric_cycles >= quiet_from && desc_ready) fail("desc_ready high before the RESET report");
    if (requests_quiet && fabric_cycles >= quiet_from && rdreq_valid) fail("rdreq_valid high in a core reset");
    if (ports_quiet && fabric_cycles >= quiet_from && rpt_valid) begin
      if (rpt_data[63:60] != CODE_RESET) fail("report other than RESET offered in a core reset");
      else if (mac_rst_n != 4'hF) fail("RESET report offered before macN_rst_n rose");
    end
    if (scan_out != '0) fail($sformatf("scan_out %h with test_mode low", scan_out));
    for (int port = 0; port < 4; port++) begin
      if (!mac_rst_n[port]) mac_reset_seen[port] = 1'b1;
    end
    if (desc_valid && desc_ready && resets_seen == u_reports.resets_taken) requests_quiet <= 1'b0;
    if (u_reports.resets_taken != resets_seen) begin
      resets_seen = u_reports.resets_taken;
      if (mac_reset_seen != 4'hF) fail($sformatf("RESET report, but macN_rst_n low only on %b", mac_reset_seen));
      closing <= 1'b0;
      ports_quiet <= 1'b0;
      fork
        check_clock();
      join_none
    end
  end

  // A RESET report is taken only with the core out of reset, at most once each time the core leaves it.
  int reset_reports_since_release = 0;

  always @(posedge mac_rst_n[0]) reset_reports_since_release = 0;

  always @(posedge fabric_clk) begin
    if (rpt_valid && rpt_ready && rpt_data[63:60] == CODE_RESET) begin
      if (mac_rst_n != 4'hF) fail($sformatf("RESET report taken with macN_rst_n at %b", mac_rst_n));
      reset_reports_since_release++;
      if (reset_reports_since_release > 1) fail("two RESET reports for one end of a core reset");
    end
  end

  // A send ends when its last segment has left or was dropped, so its DONE follows every frame it counts.
  always @(posedge fabric_clk) begin
    if (rpt_valid && rpt_ready && rpt_data[63:60] == CODE_DONE) begin
      int port;
      int open;
      port = int'(rpt_data[59:58]);
      open = mac_frames_open(port, rpt_data[15:0]);
      if (open > 0) begin
        fail($sformatf("DONE of cookie %h on port %0d queue %0d taken with %0d of its frames still to leave",
                       rpt_data[15:0], port, rpt_data[57:52], open));
      end
      if (mac_cut(port, rpt_data[15:0])) begin
        fail($sformatf("DONE of cookie %h on port %0d queue %0d counts a frame that a reset cut", rpt_data[15:0],
                       port, rpt_data[57:52]));
      end
    end
  end

  // completions seen while core_rst_n is low
  int core_low_edges = 0;
  int core_low_completions = 0;

  always @(posedge fabric_clk) begin
    if (!core_rst_n) begin
      core_low_edges++;
      if (cpl_valid) core_low_completions++;
    end
  end

  // The core reset ends only when every requested block has completed.
  for (genvar port = 0; port < 4; port++) begin : g_release
    always @(posedge mac_rst_n[port]) begin
      if (u_host.outstanding_count != 0) begin
        fail($sformatf("mac%0d_rst_n rose with %0d blocks outstanding", port, u_host.outstanding_count));
      end
      if (!fabric_rst_n || !core_rst_n || !ref_rst_n) fail($sformatf("mac%0d_rst_n rose in a reset", port));
      if (core_pll_model_pkg::lock_lost) fail($sformatf("mac%0d_rst_n rose with lock lost", port));
    end
  end

  // core clock against the dividers that the PLL runs
  int feedback_divider = 15;
  int reference_divider = 2;

  task automatic check_clock();
    realtime start;
    realtime period;
    realtime expected;
    logic [7:0] measured_epoch;
    measured_epoch = epoch;
    @(posedge mac_clk[0]);
    start = $realtime;
    repeat (64) @(posedge mac_clk[0]);

    // A reset that begins inside the window may stop the clock, so the window is dropped.
    if (epoch != measured_epoch) begin
      $display("NOTE %t core clock not measured: a reset began inside the window", $time);
      return;
    end
    period = ($realtime - start) / 64.0;
    expected = 6.4 * reference_divider / feedback_divider;
    if (period < 0.99 * expected || period > 1.01 * expected) begin
      fail($sformatf("core clock period %0.4f ns, expected %0.4f ns", period, expected));
    end else begin
      $display("NOTE %t core clock period %0.4f ns for dividers %0d / %0d", $time, period, feedback_divider,
               reference_divider);
    end
  endtask

  // a core reset seen from the bench: the ports must go quiet after the grace cycles
  task automatic begin_reset(input int grace);
    epoch = epoch + 8'd1;
    closing = 1'b1;
    ports_quiet = 1'b1;
    requests_quiet = 1'b1;
    quiet_from = fabric_cycles + longint'(grace);
    mac_reset_seen = '0;
    u_reports.resets_expected++;
  endtask

  task automatic wait_fabric(input longint cycles);
    longint limit;
    limit = fabric_cycles + cycles;
    while (fabric_cycles < limit) @(posedge fabric_clk);
  endtask

  task automatic apply_reset(input logic [23:0] arg, input logic [127:0] data);
    int fabric_ps;
    int core_ps;
    int reference_ps;
    int phase;
    int again;
    longint limit;

    // With arg[1] the reset falls inside the core reset of a load and ends with it. With arg[2] the PLL
    // fetches the dividers in arg[23:12].
    if (arg[2]) begin
      feedback_divider = int'(arg[19:12]);
      reference_divider = int'(arg[23:20]);
    end
    fabric_ps = int'(data[31:0]);
    core_ps = int'(data[63:32]);
    reference_ps = int'(data[95:64]);
    phase = arg[0] ? int'(random_below(1000)) : int'(data[111:96]);
    again = int'(data[127:125]);

    // wait for the state the case asks for
    limit = fabric_cycles + 10000;
    while (u_host.outstanding_count < int'(data[119:112]) && fabric_cycles < limit) @(posedge fabric_clk);
    if (fabric_cycles >= limit) fail($sformatf("never %0d blocks outstanding before the reset", data[119:112]));
    limit = fabric_cycles + 10000;
    while (data[123] && !mac_in_frame(int'(data[121:120])) && fabric_cycles < limit) @(posedge fabric_clk);
    if (fabric_cycles >= limit) fail("no frame in progress before the reset");

    @(posedge fabric_clk);
    #(real'(phase) / 1000.0);
    $display("NOTE %0t reset: fabric %0d ps, core %0d ps, ref %0d ps, %0d ps after a fabric edge, %0d outstanding",
             $time, fabric_ps, core_ps, reference_ps, phase, u_host.outstanding_count);
    if (!arg[1]) begin_reset(fabric_ps > 0 ? 1 : (reference_ps > 0 ? 20 : 5));
    core_low_edges = 0;
    core_low_completions = 0;
    fork
      if (fabric_ps > 0) begin
        fabric_rst_n = 1'b0;
        #(real'(fabric_ps) / 1000.0);
        fabric_rst_n = 1'b1;
      end
      if (core_ps > 0) begin
        core_rst_n = 1'b0;
        #(real'(core_ps) / 1000.0);
        core_rst_n = 1'b1;
      end
      if (reference_ps > 0) begin
        ref_rst_n = 1'b0;
        #(real'(reference_ps) / 1000.0);
        ref_rst_n = 1'b1;
      end
    join
    if (data[124]) begin
      if (core_low_edges < 15 || core_low_completions != core_low_edges) begin
        fail($sformatf("completions in only %0d of the %0d fabric cycles of core_rst_n low", core_low_completions,
                       core_low_edges));
      end else begin
        $display("NOTE %0t a completion in each of the %0d fabric cycles of core_rst_n low", $time, core_low_edges);
      end
    end
    if (again > 0) reset_again(again - 1);
  endtask

  // core_rst_n again for its minimum length, a number of fabric edges after the core leaves reset
  task automatic reset_again(input int edges);
    realtime deadline;
    deadline = $realtime + 20000.0;
    while (mac_rst_n[0] !== 1'b0 && $realtime < deadline) #0.05;
    while (mac_rst_n[0] !== 1'b1 && $realtime < deadline) #0.05;
    if ($realtime >= deadline) begin
      fail("the core did not leave reset before core_rst_n was to come again");
      return;
    end
    repeat (edges) @(posedge fabric_clk);
    #0.2;
    $display("NOTE %0t core_rst_n again %0d fabric edges after macN_rst_n rose", $time, edges);
    core_rst_n = 1'b0;
    #16.0;
    core_rst_n = 1'b1;
    if (mac_rst_n != 4'h0) begin
      fail($sformatf("core_rst_n during the release left macN_rst_n at %b", mac_rst_n));
      return;
    end

    // The fabric closes before the core reset, so the first RESET report can no longer be taken. If it
    // was, this reset needs a report of its own.
    if (u_reports.resets_taken >= u_reports.resets_expected) begin
      u_reports.resets_expected++;
      closing = 1'b1;
      ports_quiet = 1'b1;
      requests_quiet = 1'b1;
      quiet_from = fabric_cycles;
      mac_reset_seen = '0;
    end
  endtask

  // Lock taken away by the PLL model once the host holds arg blocks, for data[31:0] ns. The cause is seen
  // in the fabric domain as core_rst_n is.
  task automatic lose_lock(input logic [23:0] arg, input logic [127:0] data);
    longint limit;
    limit = fabric_cycles + 10000;
    while (u_host.outstanding_count < int'(arg[7:0]) && fabric_cycles < limit) @(posedge fabric_clk);
    if (fabric_cycles >= limit) fail($sformatf("never %0d blocks outstanding before the lock loss", arg[7:0]));
    @(posedge fabric_clk);
    #(real'(random_below(1000)) / 1000.0);
    $display("NOTE %0t lock lost for %0d ns, %0d outstanding", $time, data[31:0], u_host.outstanding_count);
    begin_reset(5);
    core_pll_model_pkg::lock_lost = 1'b1;
    #(real'(data[31:0]));
    core_pll_model_pkg::lock_lost = 1'b0;
  endtask

  // descriptor driver
  longint beats_sent = 0;
  int data_beats_left = 0;

  // The driver changes desc_* only at falling edges. A task woken by a rising edge runs ahead of the
  // design's flops in Verilator, so a value written then would be sampled at that same edge.
  task automatic offer(input int gap, input logic [127:0] beat);
    if (gap > 0) begin
      idle_desc();
      repeat (gap) @(posedge fabric_clk);
    end
    @(negedge fabric_clk);
    desc_valid = 1'b1;
    desc_data = beat;
    do @(posedge fabric_clk); while (!desc_ready);
    beats_sent++;
    if (data_beats_left > 0) begin
      data_beats_left--;
    end else begin
      posted[beat[79:64]] = 1'b1;
      posted_cycle[int'(beat[79:64])] = fabric_cycles;
      if (beat[127:124] == 4'd3) data_beats_left = 8;
    end
  endtask

  task automatic idle_desc();
    if (desc_valid) begin
      @(negedge fabric_clk);
      desc_valid = 1'b0;
    end
  endtask

  // A PLL_CFG write loads (arg[0]) or is ignored, as the model decided. With arg[1] the next write follows
  // in the next cycle, so the core reset of a load is awaited after the last one.
  bit load_pending = 1'b0;
  logic [11:0] load_value;

  task automatic pll_write(input logic [23:0] arg, input logic [127:0] beat);
    longint limit;
    offer(0, beat);
    if (arg[0]) begin
      feedback_divider = int'(beat[7:0]);
      reference_divider = int'(beat[11:8]);
      begin_reset(1000000);
      load_pending = 1'b1;
      load_value = beat[11:0];
    end
    if (arg[1]) return;
    idle_desc();
    if (arg[0] || !load_pending) pll_outcome(arg[0], beat[11:0]);
    if (load_pending) begin
      load_pending = 1'b0;
      limit = fabric_cycles + 4000;
      while (mac_rst_n == 4'hF && fabric_cycles < limit) @(posedge fabric_clk);
      if (mac_rst_n == 4'hF) fail($sformatf("PLL_CFG %h did not reset the core", load_value));
      $display("NOTE %0t PLL_CFG %h written, core reset seen", $time, load_value);
      quiet_from = fabric_cycles;
    end else begin
      $display("NOTE %0t PLL_CFG %h written, which the PLL runs: no load expected", $time, beat[11:0]);
      fork
        ignored_write(beat[11:0]);
      join_none
    end
  endtask

  // The host reads the outcome from desc_ready. It offers nothing at the next two edges with desc_ready at
  // 1, and desc_ready after the second of them is 0 for a load and 1 for an ignored write.
  task automatic pll_outcome(input bit load, input logic [11:0] value);
    int open_edges;
    longint limit;
    open_edges = 0;
    limit = fabric_cycles + 1000;
    while (open_edges < 2 && fabric_cycles < limit) begin
      @(posedge fabric_clk);
      if (desc_ready) open_edges++;
    end
    @(posedge fabric_clk);
    if (load && desc_ready !== 1'b0) begin
      fail($sformatf("desc_ready %b two open edges after PLL_CFG %h, which loads", desc_ready, value));
    end
    if (!load && desc_ready !== 1'b1) begin
      fail($sformatf("desc_ready %b two open edges after PLL_CFG %h, which the PLL runs", desc_ready, value));
    end
  endtask

  // An ignored write must leave the core running until the stream's next reset begins.
  task automatic ignored_write(input logic [11:0] value);
    for (int cycle = 0; cycle < 2000 && !closing; cycle++) begin
      @(posedge fabric_clk);
      if (mac_rst_n != 4'hF && !closing) begin
        fail($sformatf("PLL_CFG %h, the running dividers, reset the core", value));
        return;
      end
    end
  endtask

  // checks made by the stream
  task automatic check_shares(input logic [23:0] arg, input logic [127:0] data);
    int port;
    int members;
    int turns [64];
    bit member [64];
    int log [$];
    int filtered [$];
    int first_seen [64];
    int last_seen [64];
    int start;
    int stop;
    int run_queue;
    int run_length;
    int runs_checked;
    int previous;
    port = int'(arg[7:0]);
    members = int'(arg[15:8]);
    for (int queue = 0; queue < 64; queue++) begin
      member[queue] = 1'b0;
      first_seen[queue] = -1;
      last_seen[queue] = -1;
    end
    for (int index = 0; index < members; index++) begin
      member[data[16*index+8 +: 6]] = 1'b1;
      turns[data[16*index+8 +: 6]] = int'(data[16*index +: 8]);
    end
    mac_log(port, log);
    foreach (log[index]) if (member[log[index]]) filtered.push_back(log[index]);
    foreach (filtered[index]) begin
      if (first_seen[filtered[index]] < 0) first_seen[filtered[index]] = index;
      last_seen[filtered[index]] = index;
    end

    // Only the stretch in which every queue of the set still had segments counts.
    start = 0;
    stop = filtered.size() - 1;
    for (int queue = 0; queue < 64; queue++) begin
      if (member[queue]) begin
        if (first_seen[queue] < 0) begin
          fail($sformatf("port %0d queue %0d sent nothing in the share check", port, queue));
          return;
        end
        if (first_seen[queue] > start) start = first_seen[queue];
        if (last_seen[queue] < stop) stop = last_seen[queue];
      end
    end

    // Whole runs inside that stretch, first and last aside, must be exactly the queue's turns.
    runs_checked = 0;
    previous = -1;
    run_queue = -1;
    run_length = 0;
    for (int index = start; index <= stop + 1; index++) begin
      if (index <= stop && filtered[index] == run_queue) begin
        run_length++;
      end else begin
        if (run_queue >= 0 && index - run_length > start && index <= stop) begin
          runs_checked++;
          if (run_length != turns[run_queue]) begin
            fail($sformatf("port %0d queue %0d took %0d turns in a row, weight gives %0d", port, run_queue,
                           run_length, turns[run_queue]));
          end
          if (previous >= 0 && previous == run_queue) fail("share check: queue repeated");
          previous = run_queue;
        end
        if (index <= stop) begin
          run_queue = filtered[index];
          run_length = 1;
        end
      end
    end
    if (runs_checked < 2 * members) begin
      fail($sformatf("port %0d share check saw only %0d whole turns", port, runs_checked));
    end
    $display("NOTE %0t shares on port %0d: %0d runs checked over %0d frames", $time, port, runs_checked,
             stop - start + 1);
  endtask

  task automatic check_progress(input logic [23:0] arg, input logic [127:0] data);
    int frames_at_start [4];
    for (int port = 0; port < 4; port++) frames_at_start[port] = mac_frames(port);
    if (data[64] && !u_host.late_pending) fail("the late completion is not held at the start of the window");
    wait_fabric(longint'(data[31:0]));
    if (data[64] && !u_host.late_pending) fail("the late completion was answered inside the window");
    for (int port = 0; port < 4; port++) begin
      if (arg[port] && mac_frames(port) - frames_at_start[port] < int'(data[63:32])) begin
        fail($sformatf("port %0d sent %0d frames in %0d cycles, at least %0d expected", port,
                       mac_frames(port) - frames_at_start[port], data[31:0], data[63:32]));
      end
    end
  endtask

  // blocks that each port in arg has outstanding at the host, one byte a port in data
  task automatic check_holding(input logic [23:0] arg, input logic [127:0] data);
    for (int port = 0; port < 4; port++) begin
      if (arg[port] && u_host.held[port] != int'(data[8*port +: 8])) begin
        fail($sformatf("port %0d holds %0d tags at the host, %0d expected", port, u_host.held[port],
                       data[8*port +: 8]));
      end
    end
    $display("NOTE %0t tags held at the host by ports 0 to 3: %0d %0d %0d %0d", $time, u_host.held[0],
             u_host.held[1], u_host.held[2], u_host.held[3]);
  endtask

  // Segment and word rate of the ports in arg, in core cycles, over a window of fabric cycles. The window
  // opens once each port has sent a number of frames since this step began, and must close while every
  // port still has frames to send, so that it lies inside the sustained load.
  task automatic measure_rate(input logic [23:0] arg, input logic [127:0] data);
    int frames_at_start [4];
    int words_at_start [4];
    longint cycles_at_start [4];
    int frames;
    int words;
    longint cycles;
    longint limit;
    bit warm;
    for (int port = 0; port < 4; port++) frames_at_start[port] = mac_frames(port);

    // warm-up
    limit = fabric_cycles + longint'(data[95:64]);
    do begin
      @(posedge fabric_clk);
      warm = 1'b1;
      for (int port = 0; port < 4; port++) begin
        if (arg[port] && mac_frames(port) - frames_at_start[port] < int'(data[63:32])) warm = 1'b0;
      end
    end while (!warm && fabric_cycles < limit);
    if (!warm) begin
      fail($sformatf("rate window never opened: ports %b had not sent %0d frames", arg[3:0], data[63:32]));
      return;
    end

    for (int port = 0; port < 4; port++) begin
      frames_at_start[port] = mac_frames(port);
      words_at_start[port] = mac_words(port);
      cycles_at_start[port] = mac_cycles(port);
    end
    wait_fabric(longint'(data[31:0]));
    for (int port = 0; port < 4; port++) begin
      if (arg[port]) begin
        frames = mac_frames(port) - frames_at_start[port];
        words = mac_words(port) - words_at_start[port];
        cycles = mac_cycles(port) - cycles_at_start[port];
        if (mac_left(port) == 0) fail($sformatf("port %0d ran out of frames inside the rate window", port));
        if (frames == 0) begin
          fail($sformatf("port %0d sent no frame in the rate window", port));
        end else begin
          $display("NOTE %0t rate of port %0d with ports %b busy: %0d segments, %0d words in %0d core cycles",
                   $time, port, arg[3:0], frames, words, cycles);
          $display("NOTE %0t rate of port %0d: %0.2f cycles a segment, %0.4f segments and %0.3f words a cycle",
                   $time, port, real'(cycles) / real'(frames), real'(frames) / real'(cycles),
                   real'(words) / real'(cycles));
        end
      end
    end
  endtask

  // A port's lane has stopped once the port, having asked for blocks since this step began, asks for
  // nothing more and holds no block at the host.
  task automatic wait_stalled(input int port, input longint idle, input longint cycles);
    longint limit;
    int requests_before;
    limit = fabric_cycles + cycles;
    requests_before = u_host.port_requests[port];
    while (fabric_cycles < limit && !(u_host.port_requests[port] > requests_before && u_host.held[port] == 0
                                      && u_host.now - u_host.last_request[port] >= idle)) begin
      @(posedge fabric_clk);
    end
    if (fabric_cycles >= limit) begin
      fail($sformatf("port %0d still fetching after %0d cycles with its output held", port, cycles));
    end else begin
      $display("NOTE %0t port %0d stalled after %0d requests: none for %0d cycles, %0d blocks not yet asked for",
               $time, port, u_host.port_requests[port] - requests_before, idle, u_host.blocks_unasked(port));
      if (u_host.blocks_unasked(port) == 0) begin
        fail($sformatf("port %0d asked for every block, so its lane never stopped", port));
      end
    end
  endtask

  task automatic wait_in_frame(input int port, input longint cycles);
    longint limit;
    limit = fabric_cycles + cycles;
    while (!mac_in_frame(port) && fabric_cycles < limit) @(posedge fabric_clk);
    if (!mac_in_frame(port)) fail($sformatf("no frame started on port %0d within %0d cycles", port, cycles));
  endtask

  // Fabric cycles from a command beat's transfer to its report's, over the packets offered in a window
  longint posted_cycle [int];
  bit latency_open = 1'b0;
  longint latency_opened;
  longint latency_longest;
  longint latency_reference = -1;
  int latency_reports;
  int latency_frames;

  always @(posedge fabric_clk) begin
    if (latency_open && rpt_valid && rpt_ready && rpt_data[63:60] != CODE_QUEUE
        && posted_cycle.exists(int'(rpt_data[15:0])) && posted_cycle[int'(rpt_data[15:0])] >= latency_opened) begin
      longint cycles;
      cycles = fabric_cycles - posted_cycle[int'(rpt_data[15:0])];
      latency_reports++;
      if (cycles > latency_longest) latency_longest = cycles;
    end
  end

  task automatic check_latency(input logic [23:0] arg, input logic [127:0] data);
    int port;
    int frames;
    longint limit;
    port = int'(arg[9:8]);
    if (arg[0]) begin
      latency_opened = fabric_cycles;
      latency_longest = 0;
      latency_reports = 0;
      latency_frames = mac_frames(port);
      if (arg[1] && mac_left(port) == 0) fail($sformatf("port %0d has no frame left as the window opens", port));
      latency_open = 1'b1;
      return;
    end
    limit = fabric_cycles + 10000;
    while (latency_reports < int'(data[31:0]) && fabric_cycles < limit) @(posedge fabric_clk);
    latency_open = 1'b0;
    if (latency_reports < int'(data[31:0])) begin
      fail($sformatf("%0d reports in the latency window, %0d expected", latency_reports, data[31:0]));
    end
    if (!arg[1]) begin
      latency_reference = latency_longest;
      $display("NOTE %0t reference: %0d reports, the longest %0d fabric cycles after its command beat", $time,
               latency_reports, latency_longest);
      return;
    end
    frames = mac_frames(port) - latency_frames;
    if (mac_left(port) == 0) fail($sformatf("port %0d ran out of frames inside the latency window", port));
    if (frames < int'(data[63:32])) begin
      fail($sformatf("port %0d sent %0d frames in the latency window, at least %0d expected", port, frames,
                     data[63:32]));
    end
    if (latency_reference < 0) begin
      fail("latency window closed with no reference");
    end else if (latency_longest > latency_reference + longint'(data[95:64])) begin
      fail($sformatf("a report came %0d fabric cycles after its command beat while port %0d sent, %0d when quiet",
                     latency_longest, port, latency_reference));
    end
    $display("NOTE %0t %0d reports, the longest %0d fabric cycles after its command beat, %0d frames from port %0d",
             $time, latency_reports, latency_longest, frames, port);
  endtask

  task automatic wait_quiet();
    longint stable;
    stable = 0;
    while (stable < 20) begin
      @(posedge fabric_clk);
      if (!closing && u_reports.left() == 0 && frames_left() == 0 && u_host.outstanding_count == 0) stable++;
      else stable = 0;
    end
  endtask

  // watchdog
  realtime watchdog_ns = 20000.0;
  int program_counter = 0;
  logic [159:0] current_operation;

  initial begin
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        $display("ERROR %0t watchdog: stream line %0d (%h) never finished; %0d frames and %0d reports left",
                 $time, program_counter, current_operation, frames_left(), u_reports.left());
        $display("NOTE frames left by port %0d %0d %0d %0d, in frame %b%b%b%b, %0d blocks outstanding, %0d requests",
                 mac_left(0), mac_left(1), mac_left(2), mac_left(3), u_mac3.in_frame, u_mac2.in_frame,
                 u_mac1.in_frame, u_mac0.in_frame, u_host.outstanding_count, u_host.requests);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // stream
  logic [159:0] stream [STREAM_LINES];
  string test_name;
  real fabric_period;
  string folder;
  string cases;
  int seed;

  task automatic run_stream();
    logic [7:0] operation;
    logic [23:0] argument;
    logic [127:0] data;
    forever begin
      current_operation = stream[program_counter];
      {operation, argument, data} = stream[program_counter];
      program_counter++;
      if (operation != OP_BEAT && operation != OP_PLL_WRITE) idle_desc();
      case (operation)
        OP_END: return;
        OP_BEAT: offer(int'(argument), data);
        OP_WAIT_REPORT: begin
          while (!u_reports.seen[argument[15:0]]) @(posedge fabric_clk);
        end
        OP_WAIT_CYCLES: wait_fabric(longint'(argument));
        OP_QUIET: wait_quiet();
        OP_SET: begin
          case (int'(argument[23:16]))
            SET_HOST_LATENCY: begin
              u_host.latency = int'(data[31:0]);
              u_host.jitter = int'(data[63:32]);
            end
            SET_HOST_ORDER: u_host.order = int'(data[1:0]);
            SET_TX_READY: mac_ready(int'(argument[1:0]), int'(data[7:0]), int'(data[15:8]), int'(data[47:16]));
            SET_RPT_READY: begin
              u_reports.ready_mode = int'(data[7:0]);
              u_reports.ready_percent = int'(data[15:8]);
              u_reports.hold_left = int'(data[47:16]);
            end
            SET_RDREQ_READY: begin
              u_host.ready_mode = int'(data[7:0]);
              u_host.ready_percent = int'(data[15:8]);
            end
            SET_LATE: begin
              u_host.late_block = data[63:0];
              u_host.late_cycles = int'(data[95:64]);
              u_host.late_armed = 1'b1;
            end
            SET_TEST_CLK: test_clock_on = data[0];
            SET_WATCHDOG: watchdog_ns = 1000.0 * real'(data[31:0]);
            SET_PORT_LATENCY: u_host.port_latency[argument[1:0]] = int'(data[31:0]);
            default: fail($sformatf("unknown setting %h", argument));
          endcase
        end
        OP_RESET: apply_reset(argument, data);
        OP_PLL_WRITE: pll_write(argument, data);
        OP_SHARES: check_shares(argument, data);
        OP_PROGRESS: check_progress(argument, data);
        OP_NOT_YET: begin
          if (u_reports.seen[argument[15:0]]) fail($sformatf("report %h came too late to show progress",
                                                             argument[15:0]));
        end
        OP_STALLED: wait_stalled(int'(argument[1:0]), longint'(data[31:0]), longint'(data[63:32]));
        OP_RATE: measure_rate(argument, data);
        OP_LOCK_LOSS: lose_lock(argument, data);
        OP_HOLDING: check_holding(argument, data);
        OP_IN_FRAME: wait_in_frame(int'(argument[1:0]), longint'(data[31:0]));
        OP_LATENCY: check_latency(argument, data);
        OP_HELD: begin
          if (mac_hold(int'(argument[1:0])) == 0) fail($sformatf("port %0d hold ended too early", argument[1:0]));
        end
        default: fail($sformatf("unknown stream operation %h", operation));
      endcase
    end
  endtask

  initial begin
    int total;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("period_ns=%f", fabric_period)) fabric_half = fabric_period / 2.0;
    $timeformat(-9, 3, " ns", 0);
    trace = $test$plusargs("trace");
    random_seed(seed);
    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases";
    folder = {cases, "/", test_name};
    begin
      int handle;
      handle = $fopen({folder, "/stream.hex"}, "r");
      if (handle == 0) begin
        $display("ERROR no case in %s", folder);
        $display("BENCH FAIL");
        $finish;
      end
      $fclose(handle);
    end
    $readmemh({folder, "/stream.hex"}, stream);
    for (int cookie = 0; cookie < 65536; cookie++) posted[cookie] = 1'b0;
    u_host.load(folder);
    u_reports.load(folder);
    u_mac0.load(folder);
    u_mac1.load(folder);
    u_mac2.load(folder);
    u_mac3.load(folder);
    $display("NOTE test %s seed %0d: %0d sends, %0d reports, frames %0d %0d %0d %0d", test_name, seed,
             u_host.send_count, u_reports.count, u_mac0.count, u_mac1.count, u_mac2.count, u_mac3.count);

    // power-up reset, at the minimum lengths for reset_min
    #0.1;
    fabric_rst_n = 1'b0;
    core_rst_n = 1'b0;
    ref_rst_n = 1'b0;
    u_reports.resets_expected = 1;
    quiet_from = 2;
    if (test_name == "reset_min_length") begin
      fork
        #16.0 fabric_rst_n = 1'b1;
        #16.0 core_rst_n = 1'b1;
        #51.2 ref_rst_n = 1'b1;
      join
    end else begin
      #100.0;
      fabric_rst_n = 1'b1;
      core_rst_n = 1'b1;
      ref_rst_n = 1'b1;
    end

    run_stream();
    idle_desc();
    wait_quiet();
    wait_fabric(500);
    u_reports.finish_probes();

    // results
    if (u_host.measure_send >= 0) begin
      int port;
      longint start;
      longint finish;
      int idle;
      port = int'(u_host.sends[u_host.measure_send][247:240]);
      start = measure_start;
      case (port)
        0: begin finish = u_mac0.measured_end; idle = u_mac0.idle_waiting; end
        1: begin finish = u_mac1.measured_end; idle = u_mac1.idle_waiting; end
        2: begin finish = u_mac2.measured_end; idle = u_mac2.idle_waiting; end
        default: begin finish = u_mac3.measured_end; idle = u_mac3.idle_waiting; end
      endcase
      // The figures come from the workload; other runs hold their measured send to the same bound.
      if (test_name == "workload") begin
        $display("FIGURE send64k_cycles %0d", finish - start);
        $display("FIGURE send64k_idle_cycles %0d", idle);
      end else begin
        $display("NOTE 64 KB send on port %0d: %0d cycles, %0d idle with a segment waiting", port, finish - start,
                 idle);
      end
      // The output may idle with a segment waiting for at most the goal's slack over 4,257 frame words.
      if (idle > 4500 - 4257) fail($sformatf("port %0d idle %0d cycles with a segment waiting", port, idle));
    end
    total = errors + u_host.errors + u_reports.errors + u_mac0.errors + u_mac1.errors + u_mac2.errors
            + u_mac3.errors;
    $display("NOTE %0t %0d beats, %0d requests, %0d completions, %0d reports, frames %0d %0d %0d %0d, %0d errors",
             $time, beats_sent, u_host.requests, u_host.completions, u_reports.taken, u_mac0.frames_done,
             u_mac1.frames_done, u_mac2.frames_done, u_mac3.frames_done, total);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // first completion of the measured send, in core cycles of its port
  longint measure_start = 0;
  bit measure_marked = 1'b0;

  always @(posedge fabric_clk) begin
    if (u_host.measure_started && !measure_marked) begin
      measure_marked = 1'b1;
      case (int'(u_host.sends[u_host.measure_send][247:240]))
        0: measure_start = u_mac0.cycles;
        1: measure_start = u_mac1.cycles;
        2: measure_start = u_mac2.cycles;
        default: measure_start = u_mac3.cycles;
      endcase
    end
  end

endmodule
