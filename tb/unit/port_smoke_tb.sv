// Whole-partition smoke test: setup, template and sends through the partition's ports
`timescale 1ns/1ps

module port_smoke_tb;

  `include "port_model.svh"

  localparam int LANE_DELAY = 5;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         desc_valid;
  logic         desc_ready;
  logic [127:0] desc_data;
  logic         rdreq_valid;
  logic         rdreq_ready;
  logic [71:0]  rdreq_data;
  logic         lane_valid;
  logic [127:0] lane_data;
  logic         lane_poison;
  logic         lane_last;
  logic         lane_credit;
  logic         rpt_valid;
  logic         rpt_ready;
  logic [63:0]  rpt_data;
  logic         tx_valid;
  logic         tx_ready;
  logic [127:0] tx_data;
  logic [4:0]   tx_bytes;
  logic         tx_start;
  logic         tx_end;
  logic         tx_error;
  logic [3:0]   scan_out;

  always #0.5 clk = ~clk;

  tso_port u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (4'b0000),
    .scan_out    (scan_out),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_data   (desc_data),
    .rdreq_valid (rdreq_valid),
    .rdreq_ready (rdreq_ready),
    .rdreq_data  (rdreq_data),
    .lane_valid  (lane_valid),
    .lane_data   (lane_data),
    .lane_poison (lane_poison),
    .lane_last   (lane_last),
    .lane_credit (lane_credit),
    .rpt_valid   (rpt_valid),
    .rpt_ready   (rpt_ready),
    .rpt_data    (rpt_data),
    .tx_valid    (tx_valid),
    .tx_ready    (tx_ready),
    .tx_data     (tx_data),
    .tx_bytes    (tx_bytes),
    .tx_start    (tx_start),
    .tx_end      (tx_end),
    .tx_error    (tx_error)
  );

  int unsigned cycle;
  int          errors;
  int          tx_throttle;
  int          host_latency;
  int unsigned gaps;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // descriptor driver
  logic [127:0] beats [$];

  always @(negedge clk) begin
    desc_valid <= (beats.size() != 0);
    desc_data  <= (beats.size() != 0) ? beats[0] : '0;
  end

  always @(posedge clk) begin
    if (desc_valid && desc_ready) begin
      void'(beats.pop_front());
    end
  end

  // lane: runs become blocks, blocks become credited words after the host latency
  longint unsigned block_number [$];
  int unsigned     block_time [$];
  bit              poisoned [longint unsigned];
  int              word_index;
  int              credits;
  logic [130:0]    lane_pipe [LANE_DELAY];
  int unsigned     first_lane_cycle;
  int unsigned     lane_words;

  always @(posedge clk) begin
    if (rdreq_valid && rdreq_ready) begin
      for (int b = 0; b < int'(rdreq_data[65:58]); b++) begin
        block_number.push_back(64'(rdreq_data[57:0]) + 64'(b));
        block_time.push_back(cycle + host_latency);
      end
    end
  end

  always @(posedge clk) begin
    logic [130:0] word;
    word = '0;
    if (!rst_n) begin
      credits    <= 12;
      word_index <= 0;
      block_number.delete();
      block_time.delete();
    end else begin
      if (credits > 0 && block_number.size() != 0 && block_time[0] <= cycle) begin
        word[130] = 1'b1;
        word[129] = (word_index == 3);
        word[128] = poisoned.exists(block_number[0]);
        for (int k = 0; k < 16; k++) begin
          word[8*k +: 8] = host_byte({block_number[0][57:0], 6'(16 * word_index + k)});
        end
        if (word_index == 3) begin
          void'(block_number.pop_front());
          void'(block_time.pop_front());
          word_index <= 0;
        end else begin
          word_index <= word_index + 1;
        end
      end
      credits <= credits - int'(word[130]) + int'(lane_credit);
    end
    lane_pipe[0] <= word;
    for (int s = 1; s < LANE_DELAY; s++) begin
      lane_pipe[s] <= lane_pipe[s - 1];
    end
  end

  assign lane_valid  = lane_pipe[LANE_DELAY - 1][130] === 1'b1;
  assign lane_last   = lane_pipe[LANE_DELAY - 1][129];
  assign lane_poison = lane_pipe[LANE_DELAY - 1][128];
  assign lane_data   = lane_pipe[LANE_DELAY - 1][127:0];

  always @(posedge clk) begin
    if (lane_valid) begin
      if (lane_words == 0) begin
        first_lane_cycle <= cycle;
      end
      lane_words <= lane_words + 1;
    end
  end

  // expected frames and reports
  logic [7:0]  expected_bytes [$];
  int          expected_queue [$];
  int          expected_start [$];
  int          expected_length [$];
  bit          expected_seen [$];
  logic [63:0] expected_reports [$];
  logic [7:0]  received [$];
  int unsigned frames_received;
  int unsigned last_tx_cycle;

  task automatic expect_frame(input int queue, input logic [7:0] frame [$]);
    expected_queue.push_back(queue);
    expected_start.push_back(expected_bytes.size());
    expected_length.push_back(frame.size());
    expected_seen.push_back(1'b0);
    foreach (frame[k]) begin
      expected_bytes.push_back(frame[k]);
    end
  endtask

  function automatic bit frame_matches(input int entry);
    if (expected_length[entry] != received.size()) begin
      return 1'b0;
    end
    for (int k = 0; k < received.size(); k++) begin
      if (received[k] !== expected_bytes[expected_start[entry] + k]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic check_frame();
    bit head_tried [64];
    bit found;
    found = 1'b0;
    for (int e = 0; e < expected_queue.size() && !found; e++) begin
      if (!expected_seen[e] && !head_tried[expected_queue[e]]) begin
        head_tried[expected_queue[e]] = 1'b1;
        if (frame_matches(e)) begin
          expected_seen[e] = 1'b1;
          found            = 1'b1;
        end
      end
    end
    if (!found) begin
      errors++;
      $display("%0d: unexpected frame of %0d bytes", cycle, received.size());
      for (int e = 0; e < expected_queue.size(); e++) begin
        if (!expected_seen[e]) begin
          for (int k = 0; k < received.size() && k < expected_length[e]; k++) begin
            if (received[k] !== expected_bytes[expected_start[e] + k]) begin
              $display("  first difference against queue %0d frame: byte %0d got %02x expected %02x (expected %0d bytes)",
                       expected_queue[e], k, received[k], expected_bytes[expected_start[e] + k], expected_length[e]);
              break;
            end
          end
          break;
        end
      end
    end
    frames_received++;
  endtask

  always @(posedge clk) begin
    if (tx_valid && tx_ready) begin
      if (tx_start && received.size() != 0) begin
        errors++;
        $display("%0d: start inside a frame", cycle);
        received = {};
      end
      if (!tx_start && received.size() == 0) begin
        errors++;
        $display("%0d: frame without start", cycle);
      end
      if (tx_error !== 1'b0) begin
        errors++;
        $display("%0d: error flag set", cycle);
      end
      if (!tx_end && tx_bytes != 5'd16) begin
        errors++;
        $display("%0d: short word inside a frame", cycle);
      end
      for (int k = 0; k < int'(tx_bytes); k++) begin
        received.push_back(tx_data[8*k +: 8]);
      end
      if (tx_end) begin
        check_frame();
        received = {};
      end
      last_tx_cycle <= cycle;
    end
  end

  // no hole inside a frame, and no unknown output once out of reset
  logic in_frame;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
    end else begin
      if (in_frame && !tx_valid) begin
        gaps++;
      end
      if (tx_valid && tx_ready) begin
        in_frame <= !tx_end;
      end
    end
  end

  int unsigned reset_cycles;

  always @(posedge clk) begin
    reset_cycles <= rst_n ? 0 : reset_cycles + 1;
    if (!rst_n && reset_cycles > 4 && (desc_ready !== 1'b0 || rdreq_valid !== 1'b0 || rpt_valid !== 1'b0
                                       || tx_valid !== 1'b0)) begin
      errors++;
      $display("%0d: a port is open in reset", cycle);
    end
    if (cycle > 5 && $isunknown({desc_ready, rdreq_valid, rdreq_data, lane_credit, rpt_valid, rpt_data, tx_valid,
                                 tx_data, tx_bytes, tx_start, tx_end, tx_error, scan_out})) begin
      errors++;
      if (errors < 5) begin
        $display("%0d: unknown output: ready %b rdreq %b %b credit %b rpt %b %b tx %b %b %b %b %b %b %b", cycle, desc_ready,
                 rdreq_valid, $isunknown(rdreq_data), lane_credit, rpt_valid, $isunknown(rpt_data), tx_valid,
                 $isunknown(tx_data), tx_bytes, tx_start, tx_end, tx_error, $isunknown(scan_out));
      end
    end
  end

  always @(posedge clk) begin
    if (rpt_valid && rpt_ready) begin
      bit found;
      found = 1'b0;
      for (int r = 0; r < expected_reports.size(); r++) begin
        if (expected_reports[r] == rpt_data) begin
          expected_reports.delete(r);
          found = 1'b1;
          break;
        end
      end
      if (!found) begin
        errors++;
        $display("%0d: unexpected report %016x", cycle, rpt_data);
      end
    end
  end

  always @(negedge clk) begin
    tx_ready  <= (tx_throttle == 0) ? 1'b1 : (($urandom % 3) != 0);
    rpt_ready <= 1'b1;
    rdreq_ready <= ($urandom % 4) != 0;
  end

  // packets
  queue_setup_t setups [64];

  task automatic post_setup(input int queue, input queue_setup_t setup);
    logic [127:0] beat;
    setups[queue] = setup;
    beat = '0;
    beat[127:124] = 4'd2;
    beat[121:116] = 6'(queue);
    beat[115:112] = 4'(setup.weight);
    beat[111:104] = 8'(setup.header_length);
    beat[103:97]  = 7'(setup.l3_offset);
    beat[96:90]   = 7'(setup.l4_offset);
    beat[89]      = setup.ipv6;
    beat[88]      = setup.udp;
    beats.push_back(beat);
    beat = '0;
    beat[127:124] = 4'd3;
    beat[121:116] = 6'(queue);
    beats.push_back(beat);
    for (int i = 0; i < 8; i++) begin
      for (int k = 0; k < 16; k++) begin
        beat[8*k +: 8] = setup.template_bytes[16 * i + k];
      end
      beats.push_back(beat);
    end
  endtask

  function automatic logic [127:0] send_beat(input int queue, input int mss, input int length,
                                             input logic [63:0] address, input logic [15:0] cookie);
    logic [127:0] beat;
    beat = '0;
    beat[127:124] = 4'd1;
    beat[121:116] = 6'(queue);
    beat[115:102] = 14'(mss);
    beat[101:85]  = 17'(length);
    beat[79:64]   = cookie;
    beat[63:0]    = address;
    return beat;
  endfunction

  // expected frames and report of a send, with poisoned blocks dropping their segments
  task automatic post_send(input int queue, input int mss, input int length, input logic [63:0] address,
                           input logic [15:0] cookie);
    int count;
    int sent;
    int dropped;
    int first_dropped;
    count         = (length + mss - 1) / mss;
    sent          = 0;
    dropped       = 0;
    first_dropped = 12'hFFF;
    for (int i = 0; i < count; i++) begin
      logic [63:0] first;
      logic [63:0] last;
      bit          poison;
      logic [7:0]  frame [$];
      first  = address + 64'(i * mss);
      last   = first + 64'(((i == count - 1) ? length - i * mss : mss) - 1);
      poison = 1'b0;
      for (logic [63:0] b = first >> 6; b <= last >> 6; b++) begin
        poison |= poisoned.exists(b);
      end
      if (poison) begin
        dropped++;
        if (first_dropped == 12'hFFF) begin
          first_dropped = i;
        end
      end else begin
        reference_frame(setups[queue], mss, length, address, i, frame);
        expect_frame(queue, frame);
        sent++;
      end
    end
    expected_reports.push_back({4'd0, 2'd0, 6'(queue), 12'(sent), 12'(first_dropped), 12'(dropped), cookie});
    beats.push_back(send_beat(queue, mss, length, address, cookie));
  endtask

  task automatic post_refused(input logic [127:0] beat, input logic [3:0] code);
    expected_reports.push_back({code, 2'd0, beat[121:116], 12'd0, 12'hFFF, 12'd0, beat[79:64]});
    beats.push_back(beat);
  endtask

  function automatic queue_setup_t tcp4_setup(input int l3, input int weight);
    queue_setup_t setup;
    setup.header_length = l3 + 40;
    setup.l3_offset     = l3;
    setup.l4_offset     = l3 + 20;
    setup.ipv6          = 1'b0;
    setup.udp           = 1'b0;
    setup.weight        = weight;
    for (int k = 0; k < 128; k++) begin
      setup.template_bytes[k] = 8'(k * 37 + l3);
    end
    setup.template_bytes[l3]      = 8'h45;
    setup.template_bytes[l3 + 9]  = 8'd6;
    setup.template_bytes[l3 + 4]  = 8'hFF;
    setup.template_bytes[l3 + 5]  = 8'hFE;
    setup.template_bytes[l3 + 24] = 8'hFF;
    setup.template_bytes[l3 + 25] = 8'hFF;
    setup.template_bytes[l3 + 26] = 8'hF0;
    setup.template_bytes[l3 + 27] = 8'h00;
    setup.template_bytes[l3 + 33] = 8'h99;
    return setup;
  endfunction

  function automatic queue_setup_t udp6_setup(input int l3, input int extra, input int weight);
    queue_setup_t setup;
    setup.header_length = l3 + 48 + extra;
    setup.l3_offset     = l3;
    setup.l4_offset     = l3 + 40;
    setup.ipv6          = 1'b1;
    setup.udp           = 1'b1;
    setup.weight        = weight;
    for (int k = 0; k < 128; k++) begin
      setup.template_bytes[k] = 8'(k * 91 + 3);
    end
    setup.template_bytes[l3] = 8'h60;
    return setup;
  endfunction

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while ((expected_reports.size() != 0 || beats.size() != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (20) @(posedge clk);
    if (expected_reports.size() != 0) begin
      errors++;
      $display("%0d: %0d reports missing", cycle, expected_reports.size());
      expected_reports = {};
    end
    foreach (expected_seen[e]) begin
      if (!expected_seen[e]) begin
        errors++;
        $display("%0d: frame %0d of queue %0d missing", cycle, e, expected_queue[e]);
        expected_seen[e] = 1'b1;
      end
    end
  endtask

  int unsigned start_words;
  int unsigned start_frames;

  initial begin
    errors       = 0;
    gaps         = 0;
    host_latency = 40;
    tx_throttle  = 0;
    cycle        = 0;
    lane_words   = 0;
    rst_n        = 1'b0;
    repeat (10) @(posedge clk);
    rst_n = 1'b1;
    repeat (10) @(posedge clk);

    // one TCP send over IPv4, odd host address
    post_setup(3, tcp4_setup(14, 0));
    post_send(3, 1448, 5000, 64'h0000_0001_1000_0007, 16'hBEEF);
    wait_idle(20000);
    $display("%0d: single send done, %0d frames", cycle, frames_received);

    // refusals
    post_refused(send_beat(9, 1448, 1000, 64'h100, 16'h0009), 4'd4);
    post_refused(send_beat(3, 32, 1000, 64'h100, 16'h0031), 4'd2);
    post_refused(send_beat(3, 8139, 1000, 64'h100, 16'h0032), 4'd2);
    post_refused(send_beat(3, 1448, 0, 64'h100, 16'h0033), 4'd3);
    post_refused({4'd7, 2'd0, 6'd5, 116'd0} | 128'h1234 << 64, 4'd6);
    wait_idle(2000);

    // UDP over IPv6 with an odd IP offset and header length, small MSS
    post_setup(17, udp6_setup(15, 3, 0));
    post_send(17, 100, 777, 64'h0000_0000_2000_003D, 16'h1717);
    wait_idle(20000);
    $display("%0d: UDP send done, %0d frames", cycle, frames_received);

    // poisoned blocks, one of them shared by two segments
    poisoned[(64'h0000_0000_0300_0000 >> 6) + 15] = 1'b1;
    poisoned[(64'h0000_0000_0300_0000 >> 6) + 45] = 1'b1;
    post_setup(40, tcp4_setup(18, 2));
    post_send(40, 1000, 9000, 64'h0000_0000_0300_0000 + 64'd9, 16'h4040);
    wait_idle(20000);
    $display("%0d: poisoned send done, %0d frames", cycle, frames_received);

    // a busy queue refuses its next send
    post_send(3, 512, 20000, 64'h0000_0000_0400_0000, 16'h0303);
    post_refused(send_beat(3, 512, 100, 64'h0, 16'h0304), 4'd1);
    wait_idle(40000);

    // three queues at once, weights 0, 1 and 3, throttled output
    tx_throttle = 1;
    post_setup(1, tcp4_setup(14, 0));
    post_setup(2, udp6_setup(14, 0, 1));
    post_setup(62, tcp4_setup(22, 3));
    post_send(1, 1448, 30000, 64'h0000_0000_5000_0000, 16'h0001);
    post_send(2, 1200, 30000, 64'h0000_0000_6000_0021, 16'h0002);
    post_send(62, 536, 20000, 64'h0000_0000_7000_0013, 16'h003E);
    wait_idle(100000);
    tx_throttle = 0;
    $display("%0d: three queues done, %0d frames", cycle, frames_received);

    // largest header, smallest MSS, one-byte send, shortest IPv4 header
    post_setup(33, udp6_setup(14, 66, 0));
    post_send(33, 64, 1000, 64'h0000_0000_0900_0005, 16'h3333);
    post_setup(34, tcp4_setup(0, 0));
    post_send(34, 64, 1, 64'h0000_0000_0A00_003F, 16'h3434);
    post_send(3, 8138, 16000, 64'h0000_0000_0B00_0001, 16'h0305);
    wait_idle(40000);
    $display("%0d: edge sizes done, %0d frames", cycle, frames_received);

    // setup and template to a busy queue are refused and change nothing
    post_send(3, 1448, 30000, 64'h0000_0000_0C00_0000, 16'h0306);
    begin
      logic [127:0] beat;
      beat = '0;
      beat[127:124] = 4'd2;
      beat[121:116] = 6'd3;
      beat[79:64]   = 16'h0307;
      post_refused(beat, 4'd1);
      beat[127:124] = 4'd3;
      beat[79:64]   = 16'h0308;
      post_refused(beat, 4'd1);
      for (int i = 0; i < 8; i++) begin
        beats.push_back({128{1'b1}});
      end
    end
    wait_idle(40000);

    // core reset in the middle of a send, then the queue set up again
    post_send(3, 1448, 60000, 64'h0000_0000_0D00_0000, 16'h0309);
    repeat (800) @(posedge clk);
    rst_n = 1'b0;
    repeat (16) @(posedge clk);
    beats.delete();
    expected_reports.delete();
    foreach (expected_seen[e]) begin
      expected_seen[e] = 1'b1;
    end
    received.delete();
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    post_refused(send_beat(3, 1448, 1000, 64'h0, 16'h030A), 4'd4);
    post_setup(3, tcp4_setup(14, 0));
    post_send(3, 1448, 5000, 64'h0000_0000_0E00_0011, 16'h030B);
    wait_idle(20000);
    $display("%0d: reset in mid-send done, %0d frames", cycle, frames_received);

    // 64 KB at MSS 1,448 alone on the port, 300 ns from request to completion
    host_latency = 352;
    start_words  = lane_words;
    start_frames = frames_received;
    post_send(3, 1448, 65536, 64'h0000_0000_8000_0000, 16'h6464);
    wait (lane_words > start_words);
    begin
      int unsigned first;
      first = cycle;
      wait_idle(20000);
      $display("FIGURE send64k_cycles %0d", last_tx_cycle - first);
      $display("%0d frames, %0d lane words", frames_received - start_frames, lane_words - start_words);
    end

    if (gaps != 0) begin
      errors++;
      $display("%0d cycles without a word inside a frame", gaps);
    end
    if (errors == 0) begin
      $display("port_smoke: PASS");
    end else begin
      $display("port_smoke: FAIL, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("port_smoke: FAIL, time-out");
    $finish;
  end

endmodule
