// Fetch and aligner: random segment geometries, payload placement checked word by word
`timescale 1ns/1ps

module port_align_tb;

  import tso_port_pkg::*;

  `include "port_model.svh"

  localparam int SEGMENTS = 3000;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         record_valid;
  logic         record_ready;
  segment_t     record_segment;
  logic [16:0]  record_offset;
  logic [63:0]  record_address;
  logic         rdreq_valid;
  logic         rdreq_ready;
  logic [71:0]  rdreq_data;
  logic         align_valid;
  logic         align_ready;
  align_t       align_record;
  logic         lane_valid;
  logic [127:0] lane_data;
  logic         lane_poison;
  logic         lane_last;
  logic         lane_credit;
  logic         alloc_valid;
  segment_t     alloc_segment;
  logic [9:0]   alloc_words;
  logic         word_valid;
  logic [127:0] word_data;
  logic         word_first;
  logic         word_last;
  logic         word_poison;

  always #0.5 clk = ~clk;

  tso_fetch u_fetch (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .record_valid   (record_valid),
    .record_ready   (record_ready),
    .record_segment (record_segment),
    .record_offset  (record_offset),
    .record_address (record_address),
    .rdreq_valid    (rdreq_valid),
    .rdreq_ready    (rdreq_ready),
    .rdreq_data     (rdreq_data),
    .align_valid    (align_valid),
    .align_ready    (align_ready),
    .align_record   (align_record)
  );

  tso_align u_align (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .lane_valid    (lane_valid),
    .lane_data     (lane_data),
    .lane_poison   (lane_poison),
    .lane_last     (lane_last),
    .lane_credit   (lane_credit),
    .record_push   (align_valid),
    .record        (align_record),
    .record_ready  (align_ready),
    .free_words    (11'd1024),
    .table_room    (1'b1),
    .alloc_valid   (alloc_valid),
    .alloc_segment (alloc_segment),
    .alloc_words   (alloc_words),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_first    (word_first),
    .word_last     (word_last),
    .word_poison   (word_poison)
  );

  int unsigned cycle;
  int          errors;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // segments offered to the fetch unit
  segment_t    offered_segment [$];
  logic [63:0] offered_start [$];
  segment_t    checked_segment [$];
  logic [63:0] checked_start [$];

  always @(negedge clk) begin
    record_valid <= (offered_segment.size() != 0);
    if (offered_segment.size() != 0) begin
      record_segment <= offered_segment[0];
      record_offset  <= 17'(offered_segment[0].offset);
      record_address <= offered_start[0] - 64'(offered_segment[0].offset);
    end
  end

  always @(posedge clk) begin
    if (record_valid && record_ready) begin
      void'(offered_segment.pop_front());
      void'(offered_start.pop_front());
    end
  end

  // lane with credits
  longint unsigned block_number [$];
  int              word_index;
  int              credits;
  logic [130:0]    lane_pipe [4];
  int unsigned     requested_blocks;

  always @(negedge clk) begin
    rdreq_ready <= ($urandom % 3) != 0;
  end

  always @(posedge clk) begin
    logic [130:0] word;
    word = '0;
    if (rdreq_valid && rdreq_ready) begin
      for (int b = 0; b < int'(rdreq_data[65:58]); b++) begin
        block_number.push_back(64'(rdreq_data[57:0]) + 64'(b));
      end
      requested_blocks += int'(rdreq_data[65:58]);
    end
    if (!rst_n) begin
      credits    <= 12;
      word_index <= 0;
    end else begin
      if (credits > 0 && block_number.size() != 0 && ($urandom % 8) != 0) begin
        word[130] = 1'b1;
        word[129] = (word_index == 3);
        for (int k = 0; k < 16; k++) begin
          word[8*k +: 8] = host_byte({block_number[0][57:0], 6'(16 * word_index + k)});
        end
        if (word_index == 3) begin
          void'(block_number.pop_front());
          word_index <= 0;
        end else begin
          word_index <= word_index + 1;
        end
      end
      credits <= credits - int'(word[130]) + int'(lane_credit);
    end
    lane_pipe[0] <= word;
    for (int s = 1; s < 4; s++) begin
      lane_pipe[s] <= lane_pipe[s - 1];
    end
  end

  assign lane_valid  = lane_pipe[3][130] === 1'b1;
  assign lane_last   = lane_pipe[3][129];
  assign lane_poison = 1'b0;
  assign lane_data   = lane_pipe[3][127:0];

  // output words against the payload at its frame position
  int out_word;
  int segments_checked;
  int shared_records;

  always @(posedge clk) begin
    if (align_valid && align_ready && align_record.shared) begin
      shared_records++;
    end
  end

  always @(posedge clk) begin
    if (word_valid) begin
      segment_t    segment;
      logic [63:0] start;
      int          header_length;
      int          words;
      segment       = checked_segment[0];
      start         = checked_start[0];
      header_length = segment.geometry.header_length;
      words         = (header_length + segment.payload - 1) / 16 - header_length / 16 + 1;
      if (word_first !== (out_word == 0) || word_last !== (out_word == words - 1)) begin
        errors++;
        $display("%0d: segment %0d word %0d of %0d: first %b last %b", cycle, segments_checked, out_word, words,
                 word_first, word_last);
      end
      for (int lane = 0; lane < 16; lane++) begin
        int          frame_byte;
        int          payload_byte;
        logic [7:0]  expected;
        frame_byte   = 16 * (header_length / 16 + out_word) + lane;
        payload_byte = frame_byte - header_length;
        expected     = (payload_byte >= 0 && payload_byte < segment.payload)
                       ? host_byte(start + 64'(payload_byte)) : 8'h00;
        if (word_data[8*lane +: 8] !== expected) begin
          errors++;
          if (errors < 10) begin
            $display("%0d: segment %0d (start %h, header %0d, payload %0d) word %0d lane %0d: got %02x expected %02x",
                     cycle, segments_checked, start, header_length, segment.payload, out_word, lane,
                     word_data[8*lane +: 8], expected);
          end
        end
      end
      if (out_word == words - 1) begin
        void'(checked_segment.pop_front());
        void'(checked_start.pop_front());
        out_word = 0;
        segments_checked++;
      end else begin
        out_word++;
      end
    end
  end

  // sends of random queues, geometry and alignment, cut into segments in order
  task automatic add_send(input int queue, input int mss, input int length, input logic [63:0] address,
                          input int header_length);
    int count;
    count = (length + mss - 1) / mss;
    for (int i = 0; i < count; i++) begin
      segment_t segment;
      segment                        = '0;
      segment.queue                  = 6'(queue);
      segment.index                  = 10'(i);
      segment.offset                 = 16'(i * mss);
      segment.payload                = 13'((i == count - 1) ? length - i * mss : mss);
      segment.last                   = (i == count - 1);
      segment.geometry.header_length = 8'(header_length);
      offered_segment.push_back(segment);
      offered_start.push_back(address + 64'(i * mss));
      checked_segment.push_back(segment);
      checked_start.push_back(address + 64'(i * mss));
    end
  endtask

  initial begin
    errors           = 0;
    cycle            = 0;
    out_word         = 0;
    segments_checked = 0;
    shared_records   = 0;
    requested_blocks = 0;
    rst_n            = 1'b0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;

    // edge cases first: one-byte sends, segments inside one block, block-aligned runs
    add_send(1, 64, 1, 64'h1000, 14);
    add_send(1, 64, 1, 64'h103F, 15);
    add_send(2, 64, 200, 64'h2001, 54);
    add_send(2, 100, 130, 64'h3030, 16);
    add_send(3, 64, 256, 64'h4000, 32);
    add_send(3, 96, 500, 64'h5011, 127);
    while (offered_segment.size() < SEGMENTS) begin
      int mss;
      int length;
      mss    = 64 + ($urandom % 1500);
      length = 1 + ($urandom % 6000);
      add_send($urandom % 64, mss, length, {$urandom, $urandom}, 14 + ($urandom % 115));
    end
    while (checked_segment.size() != 0 && cycle < 2000000) begin
      @(posedge clk);
    end
    if (checked_segment.size() != 0) begin
      errors++;
      $display("%0d: %0d segments never came out", cycle, checked_segment.size());
    end
    $display("%0d segments, %0d of them starting in a kept block, %0d blocks requested", segments_checked,
             shared_records, requested_blocks);
    if (errors == 0) begin
      $display("port_align: PASS");
    end else begin
      $display("port_align: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
