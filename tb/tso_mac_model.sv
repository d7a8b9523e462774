// MAC model and frame scoreboard of one port
module tso_mac_model
  import tso_bench_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         mac_clk,
  input  logic         mac_rst_n,
  input  logic         tx_valid,
  output logic         tx_ready = 1'b0,
  input  logic [127:0] tx_data,
  input  logic [4:0]   tx_bytes,
  input  logic         tx_start,
  input  logic         tx_end,
  input  logic         tx_error,
  input  logic [7:0]   epoch,
  input  logic         closing,
  input  int           ready_segments,
  input  logic         measure_running
);

  // ready pattern; a hold keeps tx_ready low for a number of cycles and then lets it run
  int ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  int ready_state = 0;
  int hold_left = 0;

  logic [127:0] expected [FRAME_LINES];
  int count = 0;
  int pending [64][$];
  int errors = 0;

  // frame being received
  bit in_frame = 1'b0;
  bit known = 1'b0;
  int frame = 0;
  int word_index = 0;
  int frame_length = 0;
  int header_length = 0;
  logic [63:0] payload_address;
  int queue = 0;
  bit frame_bad = 1'b0;

  // counts for the bench
  longint cycles = 0;
  int frames_done = 0;
  int words_done = 0;
  int frame_log [$];
  int measured_left = 0;
  int measured_started = 0;
  longint measured_end = 0;
  int idle_waiting = 0;

  int reset_edges = 0;
  bit reset_seen = 1'b0;
  bit cut [65536];
  logic last_valid = 1'b0;
  logic last_ready = 1'b0;
  logic [127:0] last_data;
  logic [7:0] last_side;

  task automatic load(input string folder);
    $readmemh($sformatf("%s/frames_p%0d.hex", folder, PORT), expected);
    for (int cookie = 0; cookie < 65536; cookie++) cut[cookie] = 1'b0;
    count = 0;
    while (9 * count < FRAME_LINES && expected[9 * count][127:120] != END_EPOCH) begin
      pending[expected[9 * count][117:112]].push_back(count);
      if (expected[9 * count][104]) measured_left++;
      count++;
    end
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR %0t port %0d: %s", $time, PORT, message);
  endtask

  function automatic int left();
    int total;
    total = 0;
    for (int key = 0; key < 64; key++) begin
      foreach (pending[key][position]) begin
        if (posted[expected[9 * pending[key][position]][79:64]]) total++;
      end
    end
    return total + int'(in_frame);
  endfunction

  // Frames of a send, by cookie, not yet fully received; the one in progress counts.
  function automatic int frames_open(input logic [15:0] cookie);
    int total;
    total = 0;
    for (int key = 0; key < 64; key++) begin
      foreach (pending[key][position]) begin
        if (expected[9 * pending[key][position]][79:64] == cookie) total++;
      end
    end
    return total;
  endfunction

  task automatic purge();
    for (int key = 0; key < 64; key++) begin
      int kept [$];
      kept.delete();
      foreach (pending[key][position]) begin
        if (expected[9 * pending[key][position]][127:120] >= epoch) kept.push_back(pending[key][position]);
      end
      pending[key] = kept;
    end
    frame_log.delete();
  endtask

  // tx_valid may change only at a rising edge of the core clock, reset included
  realtime rise_time = 0.0;
  realtime fall_time = 0.0;
  realtime change_time = 0.0;

  always @(tx_valid) change_time = $realtime;

  always @(negedge mac_clk) begin
    if (reset_seen && change_time > rise_time && change_time <= $realtime) begin
      fail("tx_valid changed between core clock edges");
    end
    fall_time = $realtime;
  end

  // The RESET report ends the epoch; whatever the reset cut is dropped here.
  always @(negedge closing) purge();

  function automatic logic [7:0] header_byte(input int index, input int position);
    return expected[9 * index + 1 + position / 16][8 * (position % 16) +: 8];
  endfunction

  task automatic take(input logic [127:0] data, input logic [4:0] bytes, input logic start, input logic last,
                      input logic error);
    logic [7:0] frame_port;
    words_done++;
    if (error) fail("tx_error set");
    if (start && in_frame) fail($sformatf("tx_start inside a frame of queue %0d", queue));
    if (!start && !in_frame) begin
      fail("word outside a frame");
      return;
    end
    if (start) begin
      in_frame = 1'b1;
      word_index = 0;
      frame_bad = 1'b0;
      // Bytes 10 and 11 carry port and queue, or bytes 12 and 13 where the frame starts with its IP
      // header (version 4 or 6 in byte 0; an Ethernet header starts with 0x0A here).
      if (data[7:4] == 4'h4 || data[7:4] == 4'h6) begin
        frame_port = data[103:96];
        queue      = int'(data[109:104]);
      end else begin
        frame_port = data[87:80];
        queue      = int'(data[93:88]);
      end
      known = 1'b0;
      if (frame_port != 8'(PORT)) fail($sformatf("frame of port %0d on this port", frame_port));
      if (pending[queue].size() == 0) begin
        fail($sformatf("unexpected frame for queue %0d", queue));
      end else begin
        known = 1'b1;
        frame = pending[queue][0];
        header_length = int'(expected[9 * frame][103:96]);
        frame_length = header_length + int'(expected[9 * frame][95:80]);
        payload_address = expected[9 * frame][63:0];
        if (expected[9 * frame][104]) measured_started++;
      end
    end
    if (known) begin
      int base;
      int valid_bytes;
      base = 16 * word_index;
      valid_bytes = (frame_length - base < 16) ? frame_length - base : 16;
      if (valid_bytes <= 0) begin
        fail($sformatf("queue %0d frame runs past %0d bytes", queue, frame_length));
        known = 1'b0;
      end else begin
        if (int'(bytes) != valid_bytes) begin
          fail($sformatf("queue %0d word %0d: tx_bytes %0d, expected %0d", queue, word_index, bytes, valid_bytes));
        end
        if (last != (base + 16 >= frame_length)) begin
          fail($sformatf("queue %0d word %0d: tx_end %0d at %0d of %0d bytes", queue, word_index, last,
                         base + valid_bytes, frame_length));
        end
        for (int k = 0; k < valid_bytes; k++) begin
          int position;
          logic [7:0] want;
          position = base + k;
          want = (position < header_length) ? header_byte(frame, position)
                                            : host_byte(payload_address + 64'(position - header_length));
          if (data[8*k +: 8] != want && !frame_bad) begin
            frame_bad = 1'b1;
            fail($sformatf("queue %0d frame %0d byte %0d (%s): %h, expected %h", queue, frame, position,
                           position < header_length ? "header" : "payload", data[8*k +: 8], want));
          end
        end
      end
    end
    word_index++;
    if (last) begin
      if (known) begin
        void'(pending[queue].pop_front());
        if (expected[9 * frame][104]) begin
          measured_left--;
          if (measured_left == 0) measured_end = cycles;
        end
      end
      frame_log.push_back(queue);
      frames_done++;
      in_frame = 1'b0;
    end
  endtask

  always @(posedge mac_clk) begin
    cycles++;
    if (reset_seen && change_time > fall_time && change_time < $realtime) begin
      fail("tx_valid changed between core clock edges");
    end
    rise_time = $realtime;

    // Output idle while a whole segment of the measured send has completed at the host and not started.
    if (measure_running && measured_left > 0 && !tx_valid && ready_segments > measured_started) idle_waiting++;

    // Nothing counts before the port has been seen in reset, since a random start leaves the first edges open.
    if (!mac_rst_n) reset_seen = 1'b1;
    if (!reset_seen) begin
      last_valid = 1'b0;
    end else if (!mac_rst_n) begin
      // tx_valid is cleared by the core clock edges that follow macN_rst_n; four are allowed
      reset_edges++;
      if (tx_valid && reset_edges > 4) fail("tx_valid while macN_rst_n is low");
      if (in_frame) begin
        // A reset cuts the frame; what arrived must have matched, and the send is lost.
        if (!closing) fail($sformatf("frame of queue %0d cut with no reset", queue));
        else $display("NOTE %t port %0d: frame of queue %0d cut by the reset after %0d words", $time, PORT, queue,
                      word_index);
        if (known) begin
          cut[expected[9 * frame][79:64]] = 1'b1;
          void'(pending[queue].pop_front());
        end
        in_frame = 1'b0;
      end
      last_valid = 1'b0;
    end else begin
      // The core reset lasts at least four core edges, the one that releases it included.
      if (reset_edges > 0 && reset_edges < 4) begin
        fail($sformatf("macN_rst_n rose after %0d core edges in reset", reset_edges));
      end
      reset_edges = 0;

      // Once a frame has started, a word follows in every cycle until its end.
      if (in_frame && !tx_valid) fail($sformatf("tx_valid 0 inside a frame of queue %0d after %0d words", queue,
                                                word_index));
      if (last_valid && !last_ready) begin
        if (!tx_valid) fail("tx_valid withdrawn before the transfer");
        else if (tx_data != last_data || {tx_bytes, tx_start, tx_end, tx_error} != last_side) begin
          fail("tx word changed before the transfer");
        end
      end
      if (tx_valid && tx_ready) take(tx_data, tx_bytes, tx_start, tx_end, tx_error);
      last_valid = tx_valid;
      last_ready = tx_ready;
      last_data = tx_data;
      last_side = {tx_bytes, tx_start, tx_end, tx_error};
    end
    // READY_END_HOLD takes every word until a frame's last is next, and then holds.
    if (ready_mode == READY_END_HOLD && !(in_frame && known && frame_length - 16 * word_index <= 16)) begin
      tx_ready <= 1'b1;
    end else if (hold_left > 0) begin
      hold_left--;
      tx_ready <= 1'b0;
      if (hold_left == 0) ready_mode = READY_ALWAYS;
    end else begin
      tx_ready <= next_ready(ready_mode, ready_percent, ready_state);
    end
  end

endmodule
