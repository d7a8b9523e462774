// Header rewriter against frames computed by hand from the interface's rewrite rules
`timescale 1ns/1ps

module port_hdr_tb;

  import tso_port_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         template_write = 1'b0;
  logic [5:0]   template_queue;
  logic [2:0]   template_word;
  logic [127:0] template_data;
  logic         template_hold;
  logic         table_allocated;
  logic         table_complete;
  segment_t     table_segment;
  logic [9:0]   table_words;
  logic [15:0]  table_checksum;
  logic         table_dropped;
  logic         table_pop;
  logic         header_valid;
  logic [127:0] header_data;
  logic         header_first;
  logic         header_end;
  logic         header_taken;
  logic         frame_valid;
  frame_t       frame;
  logic         drop_valid;
  logic [5:0]   drop_queue;
  logic [9:0]   drop_index;
  logic         drop_last;

  always #0.5 clk = ~clk;

  tso_hdr u_hdr (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .template_write  (template_write),
    .template_queue  (template_queue),
    .template_word   (template_word),
    .template_data   (template_data),
    .template_hold   (template_hold),
    .table_allocated (table_allocated),
    .table_complete  (table_complete),
    .table_segment   (table_segment),
    .table_words     (table_words),
    .table_checksum  (table_checksum),
    .table_dropped   (table_dropped),
    .table_pop       (table_pop),
    .header_valid    (header_valid),
    .header_data     (header_data),
    .header_first    (header_first),
    .header_end      (header_end),
    .header_taken    (header_taken),
    .frame_valid     (frame_valid),
    .frame           (frame),
    .frame_ready     (1'b1),
    .drop_valid      (drop_valid),
    .drop_queue      (drop_queue),
    .drop_index      (drop_index),
    .drop_last       (drop_last),
    .drop_ready      (1'b1)
  );

  int         errors;
  logic [7:0] received [$];
  int         drops;
  int         frames;
  logic       header_open = 1'b0;

  always @(posedge clk) begin
    header_taken <= header_valid;
    if (header_open && !header_valid) begin
      errors++;
      $display("header word %0d came a cycle late", received.size() / 16);
    end
    if (header_valid) begin
      header_open <= !header_end;
      if (header_first != (received.size() == 0)) begin
        errors++;
        $display("first flag wrong on header word %0d", received.size() / 16);
      end
      for (int k = 0; k < 16; k++) begin
        received.push_back(header_data[8*k +: 8]);
      end
    end
    if (drop_valid) begin
      drops++;
    end
    if (frame_valid) begin
      frames++;
    end
  end

  // template beats as the intake gives them: a beat let go at an edge is written in the next cycle
  logic [136:0] beats [$];
  int           held;
  bit           feeding;

  always @(posedge clk) begin
    if (beats.size() != 0 && !template_hold) begin
      {template_queue, template_word, template_data} <= beats.pop_front();
      template_write <= 1'b1;
    end else begin
      template_write <= 1'b0;
    end
    if (beats.size() != 0 && template_hold) begin
      held++;
    end
  end

  // Paced beats leave a cycle out before every fourth beat, near the rate of the slower fabric clock.
  task automatic push_template(input int queue, input logic [7:0] bytes [128], input bit paced);
    logic [127:0] data;
    for (int word = 0; word < 8; word++) begin
      for (int k = 0; k < 16; k++) begin
        data[8*k +: 8] = bytes[16 * word + k];
      end
      if (paced) begin
        repeat (word % 4 == 0 ? 2 : 1) @(negedge clk);
      end
      beats.push_back({6'(queue), 3'(word), data});
    end
  endtask

  task automatic write_template(input int queue, input logic [7:0] bytes [128]);
    push_template(queue, bytes, 1'b0);
    do begin
      @(posedge clk);
    end while (beats.size() != 0);
    @(posedge clk);
  endtask

  task automatic run_segment(input segment_t segment, input logic [15:0] checksum, input bit dropped,
                             input logic [7:0] expected [$]);
    received = {};
    @(negedge clk);
    table_segment   = segment;
    table_words     = 10'd1;
    table_checksum  = checksum;
    table_dropped   = dropped;
    table_allocated = 1'b1;
    table_complete  = 1'b1;
    do begin
      @(posedge clk);
    end while (!table_pop);
    @(negedge clk);
    table_allocated = 1'b0;
    table_complete  = 1'b0;
    repeat (5) @(posedge clk);
    if (received.size() < expected.size()) begin
      errors++;
      $display("%0d header bytes, expected %0d", received.size(), expected.size());
    end else begin
      foreach (expected[k]) begin
        if (received[k] !== expected[k]) begin
          errors++;
          $display("header byte %0d: got %02x expected %02x", k, received[k], expected[k]);
        end
      end
    end
  endtask

  logic [7:0] template_bytes [128];
  logic [7:0] expected [$];
  segment_t   segment;

  initial begin
    errors          = 0;
    drops           = 0;
    frames          = 0;
    table_allocated = 1'b0;
    table_complete  = 1'b0;
    rst_n           = 1'b0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;

    // UDP over IPv4: the well-known header 4500 0073 0000 4000 4011 b861 c0a8 0001 c0a8 00c7, zero payload.
    // UDP checksum by hand: c0a8 + 0001 + c0a8 + 00c7 + 0011 + 005f (pseudo-header)
    // + 3039 + 0035 + 005f (header) = b356, so the field is 4ca9.
    template_bytes = '{default: 8'h00};
    template_bytes[0:13]  = '{8'h00, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'h66, 8'h77, 8'h88, 8'h99, 8'haa, 8'hbb,
                              8'h08, 8'h00};
    template_bytes[14:33] = '{8'h45, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h40, 8'h00, 8'h40, 8'h11, 8'h00, 8'h00,
                              8'hc0, 8'ha8, 8'h00, 8'h01, 8'hc0, 8'ha8, 8'h00, 8'hc7};
    template_bytes[34:41] = '{8'h30, 8'h39, 8'h00, 8'h35, 8'h00, 8'h00, 8'h00, 8'h00};
    write_template(12, template_bytes);
    segment                        = '0;
    segment.queue                  = 6'd12;
    segment.payload                = 13'd87;
    segment.last                   = 1'b1;
    segment.geometry.header_length = 8'd42;
    segment.geometry.l3_offset     = 7'd14;
    segment.geometry.l4_offset     = 7'd34;
    segment.geometry.udp           = 1'b1;
    expected = {8'h00, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'h66, 8'h77, 8'h88, 8'h99, 8'haa, 8'hbb, 8'h08, 8'h00,
                8'h45, 8'h00, 8'h00, 8'h73, 8'h00, 8'h00, 8'h40, 8'h00, 8'h40, 8'h11, 8'hb8, 8'h61,
                8'hc0, 8'ha8, 8'h00, 8'h01, 8'hc0, 8'ha8, 8'h00, 8'hc7,
                8'h30, 8'h39, 8'h00, 8'h35, 8'h00, 8'h5f, 8'h4c, 8'ha9};
    run_segment(segment, 16'h0000, 1'b0, expected);

    // Templates of queues 0 to 7, in the same RAM, written back to back while the frame's header is read
    // again. The header words still come one a cycle, and every template beat is written.
    held    = 0;
    feeding = 1'b1;
    fork
      begin
        repeat (30) @(posedge clk);
        for (int queue = 0; queue < 8; queue++) begin
          push_template(queue, template_bytes, 1'b1);
        end
        feeding = 1'b0;
      end
    join_none
    run_segment(segment, 16'h0000, 1'b0, expected);
    wait (!feeding && beats.size() == 0);
    repeat (2) @(posedge clk);
    if (held == 0) begin
      errors++;
      $display("no template beat waited for a header read");
    end
    segment.queue = 6'd5;
    run_segment(segment, 16'h0000, 1'b0, expected);

    // TCP over IPv4 at byte 15, fourth segment of MSS 1,000 with payload bytes 7k+3: identification ffff+3,
    // sequence fffff000+3000, flags 99 cut to 10, both sums byte-swapped; payload sum in frame order c516
    for (int k = 0; k < 128; k++) begin
      template_bytes[k] = 8'(k * 13 + 5);
    end
    template_bytes[15] = 8'h45;
    template_bytes[24] = 8'd6;
    template_bytes[19] = 8'hff;
    template_bytes[20] = 8'hfe;
    template_bytes[39:42] = '{8'hff, 8'hff, 8'hf0, 8'h00};
    template_bytes[48] = 8'h99;
    write_template(45, template_bytes);
    segment                        = '0;
    segment.queue                  = 6'd45;
    segment.index                  = 10'd3;
    segment.offset                 = 16'd3000;
    segment.payload                = 13'd1000;
    segment.geometry.header_length = 8'd55;
    segment.geometry.l3_offset     = 7'd15;
    segment.geometry.l4_offset     = 7'd35;
    expected = {8'h05, 8'h12, 8'h1f, 8'h2c, 8'h39, 8'h46, 8'h53, 8'h60, 8'h6d, 8'h7a, 8'h87, 8'h94, 8'ha1, 8'hae,
                8'hbb, 8'h45, 8'hd5, 8'h04, 8'h10, 8'h00, 8'h01, 8'h16, 8'h23, 8'h30, 8'h06, 8'h41, 8'h8e,
                8'h64, 8'h71, 8'h7e, 8'h8b, 8'h98, 8'ha5, 8'hb2, 8'hbf, 8'hcc, 8'hd9, 8'he6, 8'hf3, 8'hff,
                8'hff, 8'hfb, 8'hb8, 8'h34, 8'h41, 8'h4e, 8'h5b, 8'h68, 8'h10, 8'h82, 8'h8f, 8'he3, 8'h4f,
                8'hb6, 8'hc3};
    run_segment(segment, 16'hc516, 1'b0, expected);

    // a dropped segment reads no second pass and sends no word
    expected = {};
    run_segment(segment, 16'h0000, 1'b1, expected);
    if (received.size() != 0 || drops != 1 || frames != 4) begin
      errors++;
      $display("dropped segment: %0d header bytes, %0d drops, %0d frames", received.size(), drops, frames);
    end

    if (errors == 0) begin
      $display("port_hdr: PASS");
    end else begin
      $display("port_hdr: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
