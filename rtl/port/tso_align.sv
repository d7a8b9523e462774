// Byte aligner between the lane and the segment buffer.
// Lane words wait in a 12-word input FIFO, the lane's credit pool, and a credit goes back
// whenever a word leaves it. For each segment the aligner skips the words in front of the
// payload, rotates the rest so that payload byte p lands on frame byte header_length + p,
// joins each rotated word with the one before and zeroes the bytes outside the payload.
// When the next segment of the same queue starts in this segment's last block, that block's
// words from the next segment's first word on stay in the FIFO for it.
module tso_align
  import tso_pkg::*;
  import tso_port_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_mode,

  input  logic           lane_valid,
  input  logic [127:0]   lane_data,
  input  logic           lane_poison,
  input  logic           lane_last,
  output logic           lane_credit,

  input  logic           record_push,
  input  align_t         record,
  output logic           record_ready,

  input  logic [10:0]    free_words,
  input  logic           table_room,
  output logic           alloc_valid,
  output segment_t       alloc_segment,
  output logic [9:0]     alloc_words,

  output logic           word_valid,
  output logic [127:0]   word_data,
  output logic           word_first,
  output logic           word_last,
  output logic           word_poison
);

  localparam int LANE_DEPTH = LANE_CREDITS;

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_TAIL,
    ST_ROOM,
    ST_SKIP,
    ST_DATA,
    ST_FLUSH
  } state_t;

  logic           reset_n;
  logic           input_valid;
  logic [129:0]   input_word;
  logic [129:0]   entries [16];
  logic [LANE_DEPTH-1:0] entry_clock;
  logic [3:0]     write_pointer;
  logic [3:0]     read_pointer;
  logic [3:0]     lane_count;
  logic [129:0]   head;
  logic           has_head;
  logic           head_last;
  logic           head_poison;

  logic           record_available;
  logic           record_full;
  align_t         record_head;
  logic [3:0]     record_count;
  logic           record_pop;

  state_t         state;
  align_t         current;
  logic           tail_pending;
  logic [1:0]     skip_left;
  logic [9:0]     in_left;
  logic [9:0]     out_count;
  logic           first_word;
  logic           poison_seen;

  logic           pop;
  logic           use_word;
  logic           emit;
  logic           flush;
  logic           final_word;
  logic           need_flush;
  logic           finish;
  logic           out_first;
  logic           out_last;
  logic           tail_next;

  logic           stage_valid;
  logic           stage_used;
  logic           stage_emit;
  logic           stage_first;
  logic           stage_last;
  logic           stage_poison;
  logic [3:0]     stage_rotate;
  logic [3:0]     stage_head_lanes;
  logic [3:0]     stage_tail_lanes;
  logic [127:0]   stage_data;
  logic [127:0]   fine_data;
  logic [127:0]   previous;
  logic [127:0]   merged;
  logic [15:0]    lane_keep;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // lane input register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= lane_valid;
    end
    input_word <= {lane_last, lane_poison, lane_data};
  end

  // input FIFO, each entry behind its own clock gate
  for (genvar e = 0; e < LANE_DEPTH; e++) begin : g_entry
    tso_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (input_valid && (write_pointer == 4'(e))),
      .test_enable (test_mode),
      .clk_out     (entry_clock[e])
    );

    logic [129:0] stored;

    always_ff @(posedge entry_clock[e]) begin
      stored <= input_word;
    end

    assign entries[e] = stored;
  end

  for (genvar e = LANE_DEPTH; e < 16; e++) begin : g_unused
    assign entries[e] = '0;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      lane_count    <= '0;
      lane_credit   <= 1'b0;
    end else begin
      if (input_valid) begin
        write_pointer <= (write_pointer == 4'(LANE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 4'(LANE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      lane_count  <= lane_count + (input_valid ? 4'd1 : 4'd0) - (pop ? 4'd1 : 4'd0);
      lane_credit <= pop;
    end
  end

  assign head        = entries[read_pointer];
  assign has_head    = (lane_count != '0);
  assign head_last   = head[129];
  assign head_poison = head[128];

  // segment records
  tso_fifo #(
    .WIDTH ($bits(align_t)),
    .DEPTH (8)
  ) u_records (
    .clk       (clk),
    .reset_n   (reset_n),
    .test_mode (test_mode),
    .push      (record_push),
    .push_data (record),
    .pop       (record_pop),
    .head      (record_head),
    .not_empty (record_available),
    .full      (record_full),
    .count     (record_count)
  );

  assign record_ready = !record_full;

  // word handling of the current segment
  always_comb begin
    pop      = 1'b0;
    use_word = 1'b0;
    emit     = 1'b0;
    flush    = 1'b0;
    case (state)
      ST_TAIL: begin
        pop = has_head;
      end
      ST_SKIP: begin
        pop = has_head;
      end
      ST_DATA: begin
        use_word = has_head;
        pop      = has_head && !((in_left == 10'd1) && current.keep_last);
        emit     = has_head && (current.emit_first || !first_word);
      end
      ST_FLUSH: begin
        flush = 1'b1;
        emit  = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign final_word  = use_word && (in_left == 10'd1);
  assign need_flush  = (out_count + (emit ? 10'd1 : 10'd0)) != current.words_out;
  assign out_first   = emit && (out_count == '0);
  assign out_last    = emit && (out_count == current.words_out - 10'd1);
  assign alloc_valid = (state == ST_ROOM) && table_room && (free_words >= 11'(current.words_out));
  assign finish      = (final_word && !need_flush) || flush;
  assign record_pop  = record_available && ((state == ST_IDLE) || finish);
  assign tail_next   = final_word ? !(pop && head_last) : tail_pending;

  assign alloc_segment = current.segment;
  assign alloc_words   = current.words_out;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state        <= ST_IDLE;
      tail_pending <= 1'b0;
    end else begin
      tail_pending <= tail_next;
      if (record_pop) begin
        state <= (tail_next && !record_head.shared) ? ST_TAIL : ST_ROOM;
      end else begin
        case (state)
          ST_TAIL: begin
            if (pop && head_last) begin
              tail_pending <= 1'b0;
              state        <= ST_ROOM;
            end
          end
          ST_ROOM: begin
            if (alloc_valid) begin
              tail_pending <= 1'b0;
              state        <= (!current.shared && current.skip != 2'd0) ? ST_SKIP : ST_DATA;
            end
          end
          ST_SKIP: begin
            if (pop && skip_left == 2'd1) begin
              state <= ST_DATA;
            end
          end
          ST_DATA: begin
            if (final_word) begin
              state <= need_flush ? ST_FLUSH : ST_IDLE;
            end
          end
          ST_FLUSH: begin
            state <= ST_IDLE;
          end
          default: begin
            state <= ST_IDLE;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (record_pop) begin
      current <= record_head;
    end
    if (state == ST_ROOM) begin
      skip_left   <= current.skip;
      in_left     <= current.words_in;
      out_count   <= '0;
      first_word  <= 1'b1;
      poison_seen <= 1'b0;
    end
    if (state == ST_SKIP && pop) begin
      skip_left <= skip_left - 1'b1;
    end
    if (use_word) begin
      in_left     <= in_left - 1'b1;
      first_word  <= 1'b0;
      poison_seen <= poison_seen || head_poison;
    end
    if (emit) begin
      out_count <= out_count + 1'b1;
    end
  end

  // rotation by 8 and 4 lanes
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= use_word || flush;
    end
    stage_used       <= use_word;
    stage_emit       <= emit;
    stage_first      <= out_first;
    stage_last       <= out_last;
    stage_poison     <= poison_seen || (use_word && head_poison);
    stage_rotate     <= current.rotate;
    stage_head_lanes <= current.segment.geometry.header_length[3:0];
    stage_tail_lanes <= current.tail_lanes;
    stage_data       <= rotate_lanes(head[127:0], {current.rotate[3:2], 2'b00});
  end

  // rotation by 2 and 1 lanes, join with the word before and zero the bytes outside
  assign fine_data = rotate_lanes(stage_data, {2'b00, stage_rotate[1:0]});

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      merged[8*lane +: 8] = (4'(lane) < stage_rotate) ? previous[8*lane +: 8] : fine_data[8*lane +: 8];
      lane_keep[lane]     = (!stage_first || 4'(lane) >= stage_head_lanes)
                            && (!stage_last || stage_tail_lanes == 4'd0 || 4'(lane) < stage_tail_lanes);
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid && stage_used) begin
      previous <= fine_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= stage_valid && stage_emit;
    end
    word_first  <= stage_first;
    word_last   <= stage_last;
    word_poison <= stage_poison;
    for (int lane = 0; lane < 16; lane++) begin
      word_data[8*lane +: 8] <= lane_keep[lane] ? merged[8*lane +: 8] : 8'h00;
    end
  end

  function automatic logic [127:0] rotate_lanes(input logic [127:0] data, input logic [3:0] lanes);
    logic [255:0] doubled;
    doubled      = {data, data} << (8 * lanes);
    rotate_lanes = doubled[255:128];
  endfunction

endmodule
