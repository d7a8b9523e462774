// Header rewriter.
// Each segment's template is read twice. The first pass rewrites the length and flag fields,
// keeps the template's identification and sequence number, and sums the IP header, the L4
// header and the pseudo-header addresses, which are then finished one addition a cycle, the
// L4 sum once the payload checksum is known. The second pass writes every field with its
// final value and sends the words to the frame output. Sums are kept in frame byte order
// and byte-swapped where the IP or L4 header starts on an odd byte. A template write takes
// the RAM from a first-pass read, but the intake holds template beats for second-pass reads.
module tso_hdr
  import tso_port_pkg::*;
#(
  parameter int HEADER_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         template_write,
  input  logic [5:0]   template_queue,
  input  logic [2:0]   template_word,
  input  logic [127:0] template_data,
  output logic         template_hold,

  input  logic         table_allocated,
  input  logic         table_complete,
  input  segment_t     table_segment,
  input  logic [9:0]   table_words,
  input  logic [15:0]  table_checksum,
  input  logic         table_dropped,
  output logic         table_pop,

  output logic         header_valid,
  output logic [127:0] header_data,
  output logic         header_first,
  output logic         header_end,
  input  logic         header_taken,

  output logic         frame_valid,
  output frame_t       frame,
  input  logic         frame_ready,

  output logic         drop_valid,
  output logic [5:0]   drop_queue,
  output logic [9:0]   drop_index,
  output logic         drop_last,
  input  logic         drop_ready
);

  localparam int SUM_WIDTH = 22;
  localparam int FIELDS    = 13;
  localparam int FLAGS     = 10;

  typedef enum logic [3:0] {
    ST_IDLE,
    ST_PREPARE,
    ST_PASS1,
    ST_DRAIN1,
    ST_SUMS,
    ST_WAIT,
    ST_PAYLOAD,
    ST_DROP,
    ST_FRAME,
    ST_PASS2,
    ST_DRAIN2
  } state_t;

  logic                 reset_n;
  logic                 segment_clock;
  logic                 constant_clock;
  state_t               state;
  segment_t             segment;
  logic [9:0]           words;
  logic [7:0]           header_length;
  logic [7:0]           l3_offset;
  logic [7:0]           l4_offset;

  // per-segment constants
  logic [3:0]           header_words;
  logic [15:0]          ip_length;
  logic [15:0]          ipv6_length;
  logic [15:0]          l4_length;
  logic [7:0]           position [FIELDS];
  logic [FIELDS-1:0]    field_enable;
  logic [7:0]           flags_mask;
  logic [7:0]           address_low;
  logic [7:0]           address_high;

  // template reads
  logic [3:0]           word;
  logic [2:0]           drain;
  logic [2:0]           credits;
  logic                 want_read;
  logic                 read_blocked;
  logic                 read_issue;
  logic                 pass2_next;
  logic [127:0]         ram_data [2];
  logic                 read_valid;
  logic                 read_pass2;
  logic [3:0]           read_word;
  logic [127:0]         template;
  logic [7:0]           value [FIELDS];
  logic [127:0]         rewritten;
  logic [FIELDS-1:0]    field_here;
  logic [3:0]           lane_field [16];
  logic [3:0]           read_field [16];
  logic [15:0]          in_ip;
  logic [15:0]          in_l4;
  logic [15:0]          in_address;

  // rewritten words
  logic                 rewrite_valid;
  logic                 rewrite_pass2;
  logic [3:0]           rewrite_word;
  logic [127:0]         rewrite_data;
  logic [15:0]          rewrite_ip;
  logic [15:0]          rewrite_l4;
  logic [15:0]          rewrite_address;
  logic [127:0]         masked_ip;
  logic [127:0]         masked_l4;
  logic [127:0]         masked_address;

  // sums
  logic [SUM_WIDTH-1:0] ip_sum;
  logic [SUM_WIDTH-1:0] ip_carry;
  logic [SUM_WIDTH-1:0] l4_sum;
  logic [SUM_WIDTH-1:0] l4_carry;
  logic [SUM_WIDTH-1:0] address_sum;
  logic [SUM_WIDTH-1:0] address_carry;
  logic [SUM_WIDTH-1:0] ip_sum_next;
  logic [SUM_WIDTH-1:0] ip_carry_next;
  logic [SUM_WIDTH-1:0] l4_sum_next;
  logic [SUM_WIDTH-1:0] l4_carry_next;
  logic [SUM_WIDTH-1:0] address_sum_next;
  logic [SUM_WIDTH-1:0] address_carry_next;
  logic [15:0]          template_id;
  logic [31:0]          template_sequence;
  logic [15:0]          new_id;
  logic [31:0]          new_sequence;
  logic [4:0]           step;
  logic [22:0]          accumulator;
  logic [22:0]          operand_a;
  logic [22:0]          operand_b;
  logic [22:0]          accumulator_next;
  logic [15:0]          accumulator_word;
  logic [15:0]          header_partial;
  logic [15:0]          pseudo_partial;
  logic [15:0]          payload_checksum;
  logic [15:0]          ip_checksum;
  logic [15:0]          l4_checksum;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // segment and its constants
  assign header_length = segment.geometry.header_length;
  assign l3_offset     = 8'(segment.geometry.l3_offset);
  assign l4_offset     = 8'(segment.geometry.l4_offset);

  tso_clock_gate u_segment_gate (
    .clk_in      (clk),
    .enable      ((state == ST_IDLE) && table_allocated),
    .test_enable (test_mode),
    .clk_out     (segment_clock)
  );

  tso_clock_gate u_constant_gate (
    .clk_in      (clk),
    .enable      (state == ST_PREPARE),
    .test_enable (test_mode),
    .clk_out     (constant_clock)
  );

  always_ff @(posedge segment_clock) begin
    segment <= table_segment;
    words   <= table_words;
  end

  always_ff @(posedge constant_clock) begin
    header_words <= 4'((header_length + 8'd15) >> 4);
    ip_length    <= 16'(header_length) - 16'(l3_offset) + 16'(segment.payload);
    ipv6_length  <= 16'(header_length) - 16'(l3_offset) - 16'd40 + 16'(segment.payload);
    l4_length    <= 16'(header_length) - 16'(l4_offset) + 16'(segment.payload);
    position[0]  <= l3_offset + 8'd2;
    position[1]  <= l3_offset + 8'd3;
    position[2]  <= l3_offset + 8'd4;
    position[3]  <= l3_offset + 8'd5;
    position[4]  <= l3_offset + 8'd10;
    position[5]  <= l3_offset + 8'd11;
    position[6]  <= l4_offset + 8'd4;
    position[7]  <= l4_offset + 8'd5;
    position[8]  <= l4_offset + 8'd6;
    position[9]  <= l4_offset + 8'd7;
    position[10] <= l4_offset + 8'd13;
    position[11] <= l4_offset + 8'd16;
    position[12] <= l4_offset + 8'd17;
    field_enable <= {{3{!segment.geometry.udp}}, 4'b1111, {2{!segment.geometry.ipv6}}, 2'b11,
                     {2{!segment.geometry.ipv6}}};
    // CWR is kept only in the first segment, FIN and PSH only in the last
    flags_mask   <= {segment.index == '0, 3'b111, segment.last, 2'b11, segment.last};
    address_low  <= l3_offset + (segment.geometry.ipv6 ? 8'd8 : 8'd12);
    address_high <= l3_offset + (segment.geometry.ipv6 ? 8'd40 : 8'd20);
  end

  // sequencing
  assign want_read    = (state == ST_PASS1) || ((state == ST_PASS2) && (credits != '0));
  assign read_blocked = template_write && (template_queue[5] == segment.queue[5]);
  assign read_issue   = want_read && !read_blocked;
  assign table_pop    = ((state == ST_DROP) && drop_ready) || ((state == ST_DRAIN2) && (drain == '0));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= ST_IDLE;
      word  <= '0;
      drain <= '0;
      step  <= '0;
    end else begin
      case (state)
        ST_IDLE: begin
          if (table_allocated) begin
            state <= ST_PREPARE;
          end
        end
        ST_PREPARE: begin
          word  <= '0;
          state <= ST_PASS1;
        end
        ST_PASS1: begin
          if (read_issue) begin
            word <= word + 1'b1;
            if (word == header_words - 4'd1) begin
              drain <= 3'd3;
              state <= ST_DRAIN1;
            end
          end
        end
        ST_DRAIN1: begin
          drain <= drain - 1'b1;
          if (drain == 3'd1) begin
            step  <= '0;
            state <= ST_SUMS;
          end
        end
        ST_SUMS: begin
          step <= step + 1'b1;
          if (step == 5'd17) begin
            state <= ST_WAIT;
          end
        end
        ST_WAIT: begin
          if (table_complete) begin
            state <= table_dropped ? ST_DROP : ST_PAYLOAD;
          end
        end
        ST_PAYLOAD: begin
          step <= step + 1'b1;
          if (step == 5'd23) begin
            state <= ST_FRAME;
          end
        end
        ST_DROP: begin
          if (drop_ready) begin
            state <= ST_IDLE;
          end
        end
        ST_FRAME: begin
          if (frame_ready) begin
            word  <= '0;
            state <= ST_PASS2;
          end
        end
        ST_PASS2: begin
          if (read_issue) begin
            word <= word + 1'b1;
            if (word == header_words - 4'd1) begin
              drain <= 3'd1;
              state <= ST_DRAIN2;
            end
          end
        end
        ST_DRAIN2: begin
          drain <= drain - 1'b1;
          if (drain == '0) begin
            state <= ST_IDLE;
          end
        end
        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // Template beats for this RAM are held in each cycle before a second-pass read, because a frame's header
  // words leave as they are read. The intake writes a beat in the cycle after it lets it go.
  assign pass2_next    = ((state == ST_FRAME) && frame_ready)
                         || ((state == ST_PASS2) && !(read_issue && (word == header_words - 4'd1)));
  assign template_hold = pass2_next && ((credits > 3'(read_issue)) || header_taken)
                         && (template_queue[5] == segment.queue[5]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits <= 3'(HEADER_DEPTH);
    end else begin
      credits <= credits - ((read_issue && state == ST_PASS2) ? 3'd1 : 3'd0) + (header_taken ? 3'd1 : 3'd0);
    end
  end

  // template RAMs, queues 0 to 31 in the first and 32 to 63 in the second
  for (genvar r = 0; r < 2; r++) begin : g_template
    logic ram_write;
    logic ram_read;

    assign ram_write = template_write && (template_queue[5] == 1'(r));
    assign ram_read  = read_issue && (segment.queue[5] == 1'(r));

    tso_ram_256x128 u_ram (
      .clk        (clk),
      .enable     (ram_write || ram_read),
      .write      (ram_write),
      .address    (ram_write ? {template_queue[4:0], template_word} : {segment.queue[4:0], word[2:0]}),
      .write_data (template_data),
      .read_data  (ram_data[r])
    );
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_issue;
    end
    read_pass2 <= (state == ST_PASS2);
    read_word  <= word;
  end

  // field values of the current pass
  always_comb begin
    value[0]  = ip_length[15:8];
    value[1]  = ip_length[7:0];
    value[2]  = segment.geometry.ipv6 ? ipv6_length[15:8] : (read_pass2 ? new_id[15:8] : 8'h00);
    value[3]  = segment.geometry.ipv6 ? ipv6_length[7:0] : (read_pass2 ? new_id[7:0] : 8'h00);
    value[4]  = read_pass2 ? ip_checksum[15:8] : 8'h00;
    value[5]  = read_pass2 ? ip_checksum[7:0] : 8'h00;
    value[6]  = segment.geometry.udp ? l4_length[15:8] : (read_pass2 ? new_sequence[31:24] : 8'h00);
    value[7]  = segment.geometry.udp ? l4_length[7:0] : (read_pass2 ? new_sequence[23:16] : 8'h00);
    value[8]  = !read_pass2 ? 8'h00 : segment.geometry.udp ? l4_checksum[15:8] : new_sequence[15:8];
    value[9]  = !read_pass2 ? 8'h00 : segment.geometry.udp ? l4_checksum[7:0] : new_sequence[7:0];
    value[10] = 8'h00;
    value[11] = read_pass2 ? l4_checksum[15:8] : 8'h00;
    value[12] = read_pass2 ? l4_checksum[7:0] : 8'h00;
  end

  // rewrite by byte lane, the field of each lane chosen as the read is issued
  assign template = ram_data[segment.queue[5]];

  always_comb begin
    for (int f = 0; f < FIELDS; f++) begin
      field_here[f] = field_enable[f] && (position[f][7:4] == word);
    end
    for (int lane = 0; lane < 16; lane++) begin
      lane_field[lane] = 4'hF;
      for (int f = FIELDS - 1; f >= 0; f--) begin
        if (field_here[f] && position[f][3:0] == 4'(lane)) begin
          lane_field[lane] = 4'(f);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    read_field <= lane_field;
  end

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      if (read_field[lane] == 4'(FLAGS)) begin
        rewritten[8*lane +: 8] = template[8*lane +: 8] & flags_mask;
      end else if (read_field[lane] < 4'(FIELDS)) begin
        rewritten[8*lane +: 8] = value[read_field[lane]];
      end else begin
        rewritten[8*lane +: 8] = template[8*lane +: 8];
      end
    end
  end

  // byte ranges summed in the first pass
  assign in_ip      = lanes_from(l3_offset, read_word) & ~lanes_from(l4_offset, read_word);
  assign in_l4      = lanes_from(l4_offset, read_word) & ~lanes_from(header_length, read_word);
  assign in_address = lanes_from(address_low, read_word) & ~lanes_from(address_high, read_word);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rewrite_valid <= 1'b0;
    end else begin
      rewrite_valid <= read_valid;
    end
    rewrite_pass2   <= read_pass2;
    rewrite_word    <= read_word;
    rewrite_data    <= rewritten;
    rewrite_ip      <= in_ip;
    rewrite_l4      <= in_l4;
    rewrite_address <= in_address;
  end

  // template identification and sequence number, kept in the first pass
  always_ff @(posedge clk) begin
    if (read_valid && !read_pass2) begin
      if (position[2][7:4] == read_word) begin
        template_id[15:8] <= template[8*position[2][3:0] +: 8];
      end
      if (position[3][7:4] == read_word) begin
        template_id[7:0] <= template[8*position[3][3:0] +: 8];
      end
      if (position[6][7:4] == read_word) begin
        template_sequence[31:24] <= template[8*position[6][3:0] +: 8];
      end
      if (position[7][7:4] == read_word) begin
        template_sequence[23:16] <= template[8*position[7][3:0] +: 8];
      end
      if (position[8][7:4] == read_word) begin
        template_sequence[15:8] <= template[8*position[8][3:0] +: 8];
      end
      if (position[9][7:4] == read_word) begin
        template_sequence[7:0] <= template[8*position[9][3:0] +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    new_id       <= template_id + 16'(segment.index);
    new_sequence <= template_sequence + 32'(segment.offset);
  end

  // header words to the frame output, whose FIFO registers them
  assign header_valid = rewrite_valid && rewrite_pass2;
  assign header_data  = rewrite_data;
  assign header_first = (rewrite_word == '0);
  assign header_end   = (rewrite_word == header_words - 4'd1);

  // first pass sums
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      masked_ip[8*lane +: 8]      = rewrite_ip[lane] ? rewrite_data[8*lane +: 8] : 8'h00;
      masked_l4[8*lane +: 8]      = rewrite_l4[lane] ? rewrite_data[8*lane +: 8] : 8'h00;
      masked_address[8*lane +: 8] = rewrite_address[lane] ? rewrite_data[8*lane +: 8] : 8'h00;
    end
  end

  tso_sum_words #(.WIDTH(SUM_WIDTH)) u_ip_sum (
    .data      (masked_ip),
    .in_sum    (ip_sum),
    .in_carry  (ip_carry),
    .out_sum   (ip_sum_next),
    .out_carry (ip_carry_next)
  );

  tso_sum_words #(.WIDTH(SUM_WIDTH)) u_l4_sum (
    .data      (masked_l4),
    .in_sum    (l4_sum),
    .in_carry  (l4_carry),
    .out_sum   (l4_sum_next),
    .out_carry (l4_carry_next)
  );

  tso_sum_words #(.WIDTH(SUM_WIDTH)) u_address_sum (
    .data      (masked_address),
    .in_sum    (address_sum),
    .in_carry  (address_carry),
    .out_sum   (address_sum_next),
    .out_carry (address_carry_next)
  );

  always_ff @(posedge clk) begin
    if (state == ST_PREPARE) begin
      ip_sum        <= '0;
      ip_carry      <= '0;
      l4_sum        <= '0;
      l4_carry      <= '0;
      address_sum   <= '0;
      address_carry <= '0;
    end else if (rewrite_valid && !rewrite_pass2) begin
      ip_sum        <= ip_sum_next;
      ip_carry      <= ip_carry_next;
      l4_sum        <= l4_sum_next;
      l4_carry      <= l4_carry_next;
      address_sum   <= address_sum_next;
      address_carry <= address_carry_next;
    end
  end

  // checksums, one addition a cycle
  assign accumulator_word = accumulator[15:0];

  always_comb begin
    operand_a = 23'(accumulator[15:0]);
    operand_b = 23'(accumulator[22:16]);
    case (step)
      5'd0: begin
        operand_a = 23'(ip_sum);
        operand_b = 23'(ip_carry);
      end
      5'd3: begin
        operand_a = 23'(swap_if(accumulator_word, l3_offset[0]));
        operand_b = 23'(new_id);
      end
      5'd6: begin
        operand_a = 23'(l4_sum);
        operand_b = 23'(l4_carry);
      end
      5'd9: begin
        operand_a = 23'(address_sum);
        operand_b = 23'(address_carry);
      end
      5'd12: begin
        operand_a = 23'(swap_if(accumulator_word, l3_offset[0]));
        operand_b = 23'(l4_length);
      end
      5'd13: begin
        operand_a = accumulator;
        operand_b = segment.geometry.udp ? 23'd17 : 23'd6;
      end
      5'd14: begin
        operand_a = accumulator;
        operand_b = segment.geometry.udp ? 23'd0 : 23'(new_sequence[31:16]);
      end
      5'd15: begin
        operand_a = accumulator;
        operand_b = segment.geometry.udp ? 23'd0 : 23'(new_sequence[15:0]);
      end
      5'd18: begin
        operand_a = 23'(header_partial);
        operand_b = 23'(payload_checksum);
      end
      5'd21: begin
        operand_a = 23'(swap_if(accumulator_word, l4_offset[0]));
        operand_b = 23'(pseudo_partial);
      end
      default: begin
      end
    endcase
  end

  assign accumulator_next = operand_a + operand_b;

  always_ff @(posedge clk) begin
    if (state == ST_SUMS || state == ST_PAYLOAD) begin
      accumulator <= accumulator_next;
      if (step == 5'd5) begin
        ip_checksum <= ~accumulator_next[15:0];
      end
      if (step == 5'd8) begin
        header_partial <= accumulator_next[15:0];
      end
      if (step == 5'd17) begin
        pseudo_partial <= accumulator_next[15:0];
      end
      if (step == 5'd23) begin
        // UDP sends an all-zero result as all ones
        l4_checksum <= (segment.geometry.udp && accumulator_next[15:0] == 16'hFFFF) ? 16'hFFFF
                       : ~accumulator_next[15:0];
      end
    end
    if (state == ST_WAIT) begin
      payload_checksum <= table_checksum;
    end
  end

  // frame layout and drop events
  assign frame_valid         = (state == ST_FRAME);
  assign frame.header_lanes  = header_length[3:0];
  assign frame.words         = words;
  assign frame.end_lanes     = 4'(header_length[3:0] + segment.payload[3:0]);
  assign frame.send_last     = segment.last;
  assign frame.queue         = segment.queue;
  assign frame.count         = 11'(segment.index) + 11'd1;

  assign drop_valid = (state == ST_DROP);
  assign drop_queue = segment.queue;
  assign drop_index = segment.index;
  assign drop_last  = segment.last;

  function automatic logic [15:0] swap_if(input logic [15:0] data, input logic swap);
    swap_if = swap ? {data[7:0], data[15:8]} : data;
  endfunction

  // lanes of a word at or above a byte bound
  function automatic logic [15:0] lanes_from(input logic [7:0] bound, input logic [3:0] word_index);
    if (word_index > bound[7:4]) begin
      lanes_from = 16'hFFFF;
    end else if (word_index == bound[7:4]) begin
      lanes_from = 16'hFFFF << bound[3:0];
    end else begin
      lanes_from = 16'h0000;
    end
  endfunction

endmodule
