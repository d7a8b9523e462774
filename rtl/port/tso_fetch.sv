// Fetch: turns a segment into a block run on the read request port and an aligner record.
// When a segment follows the previous one of the same queue and starts inside that
// segment's last block, the block is not asked for again: the aligner still holds its
// tail and the run starts one block later. Such a run can be empty, and then no request
// is made.
module tso_fetch
  import tso_port_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        record_valid,
  output logic        record_ready,
  input  segment_t    record_segment,
  input  logic [16:0] record_offset,
  input  logic [63:0] record_address,

  output logic        rdreq_valid,
  input  logic        rdreq_ready,
  output logic [71:0] rdreq_data,

  output logic        align_valid,
  input  logic        align_ready,
  output align_t      align_record
);

  typedef enum logic [1:0] {
    ST_IDLE,
    ST_START,
    ST_END,
    ST_PUSH
  } state_t;

  logic        reset_n;
  logic        record_clock;
  logic        start_clock;
  logic        end_clock;
  logic        follows;
  state_t      state;
  segment_t    segment;
  logic [16:0] offset;
  logic [63:0] address;
  logic [63:0] start;
  logic [63:0] last_byte;
  logic        shared;
  logic [57:0] run_first;
  logic [7:0]  run_count;
  logic        candidate;
  logic        previous_valid;
  logic [5:0]  previous_queue;
  logic        previous_candidate;
  logic [7:0]  header_length;
  logic [12:0] frame_last;
  logic [12:0] frame_end;
  logic        push;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  assign record_ready = (state == ST_IDLE);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= ST_IDLE;
    end else begin
      case (state)
        ST_IDLE:  state <= record_valid ? ST_START : ST_IDLE;
        ST_START: state <= ST_END;
        ST_END:   state <= ST_PUSH;
        default:  state <= push ? ST_IDLE : ST_PUSH;
      endcase
    end
  end

  // host byte range of the segment, each register group clocked in its own step
  tso_clock_gate u_record_gate (
    .clk_in      (clk),
    .enable      ((state == ST_IDLE) && record_valid),
    .test_enable (test_mode),
    .clk_out     (record_clock)
  );

  tso_clock_gate u_start_gate (
    .clk_in      (clk),
    .enable      (state == ST_START),
    .test_enable (test_mode),
    .clk_out     (start_clock)
  );

  tso_clock_gate u_end_gate (
    .clk_in      (clk),
    .enable      (state == ST_END),
    .test_enable (test_mode),
    .clk_out     (end_clock)
  );

  always_ff @(posedge record_clock) begin
    segment <= record_segment;
    offset  <= record_offset;
    address <= record_address;
  end

  always_ff @(posedge start_clock) begin
    start <= address + 64'(offset);
  end

  assign follows = previous_valid && (previous_queue == segment.queue) && previous_candidate;

  always_ff @(posedge end_clock) begin
    last_byte <= start + 64'(segment.payload) - 64'd1;
    shared    <= follows;
    run_first <= start[63:6] + 58'(follows);
  end

  // block run and aligner geometry
  assign header_length = segment.geometry.header_length;
  assign frame_end     = 13'(header_length) + segment.payload;
  assign frame_last    = frame_end - 13'd1;
  assign run_count     = last_byte[13:6] - run_first[7:0] + 8'd1;
  assign candidate     = !segment.last && (last_byte[5:0] != 6'h3F);

  always_comb begin
    align_record.segment    = segment;
    align_record.rotate     = header_length[3:0] - start[3:0];
    align_record.tail_lanes = frame_end[3:0];
    align_record.skip       = start[5:4];
    align_record.words_in   = last_byte[13:4] - start[13:4] + 10'd1;
    align_record.words_out  = 10'(frame_last[12:4]) - 10'(header_length[7:4]) + 10'd1;
    align_record.emit_first = (start[3:0] <= header_length[3:0]);
    align_record.shared     = shared;
    align_record.keep_last  = candidate && (last_byte[3:0] != 4'hF);
  end

  assign push        = (state == ST_PUSH) && align_ready && (!rdreq_valid || run_count == 8'd0);
  assign align_valid = push;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      previous_valid     <= 1'b0;
      previous_queue     <= '0;
      previous_candidate <= 1'b0;
    end else if (push) begin
      previous_valid     <= 1'b1;
      previous_queue     <= segment.queue;
      previous_candidate <= candidate;
    end
  end

  // read request register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rdreq_valid <= 1'b0;
      rdreq_data  <= '0;
    end else if (push && run_count != 8'd0) begin
      rdreq_valid <= 1'b1;
      rdreq_data  <= {segment.queue, run_count, run_first};
    end else if (rdreq_ready) begin
      rdreq_valid <= 1'b0;
    end
  end

endmodule
