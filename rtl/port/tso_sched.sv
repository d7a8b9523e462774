// Weighted round-robin over the queues of the partition, one segment a turn.
// The pointer stays on a queue for weight + 1 turns while it has segments, then moves
// to the next eligible queue above it, found in two steps: first the group of eight,
// then the queue inside the group. Each turn is a grant read-modify-write of the queue
// context, whose result becomes the segment record for the fetch unit.
module tso_sched
  import tso_port_pkg::*;
#(
  parameter int NUM_QUEUES = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        send_accepted,
  input  logic [5:0]  send_queue,

  output logic        grant_valid,
  output logic [5:0]  grant_queue,
  input  logic        grant_ready,
  input  logic        grant_done,
  input  context_t    entry,
  input  logic [12:0] grant_payload,
  input  logic        grant_last,

  output logic        record_valid,
  input  logic        record_ready,
  output segment_t    record_segment,
  output logic [16:0] record_offset,
  output logic [63:0] record_address
);

  typedef enum logic [2:0] {
    ST_DECIDE,
    ST_GROUP,
    ST_QUEUE,
    ST_GRANT,
    ST_WAIT,
    ST_PUSH
  } state_t;

  logic        reset_n;
  logic        record_clock;
  state_t      state;
  logic [63:0] eligible;
  logic [5:0]  pointer;
  logic        pointer_held;
  logic [4:0]  turns;
  logic [3:0]  weight;
  logic        stay;
  logic [5:0]  selected;
  logic [7:0]  group_any;
  logic [7:0]  group_bits;
  logic [7:0]  above_bits;
  logic [7:0]  above_groups;
  logic [2:0]  chosen_group;
  logic [7:0]  chosen_mask;
  logic [2:0]  search_group;
  logic [7:0]  search_mask;
  logic [7:0]  candidates;

  function automatic logic [2:0] lowest(input logic [7:0] bits);
    lowest = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        lowest = 3'(i);
      end
    end
  endfunction

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // group level
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |eligible[8*g +: 8];
    end
    group_bits   = eligible[8*pointer[5:3] +: 8];
    above_bits   = 8'hFE << pointer[2:0];
    above_groups = group_any & (8'hFE << pointer[5:3]);
    if (|(group_bits & above_bits)) begin
      chosen_group = pointer[5:3];
      chosen_mask  = above_bits;
    end else if (|above_groups) begin
      chosen_group = lowest(above_groups);
      chosen_mask  = 8'hFF;
    end else begin
      chosen_group = lowest(group_any);
      chosen_mask  = 8'hFF;
    end
  end

  // queue level
  assign candidates = eligible[8*search_group +: 8] & search_mask;

  assign stay = pointer_held && eligible[pointer] && (turns <= 5'(weight));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state        <= ST_DECIDE;
      eligible     <= '0;
      pointer      <= 6'd63;
      pointer_held <= 1'b0;
      turns        <= '0;
      weight       <= '0;
    end else begin
      if (send_accepted && 32'(send_queue) < NUM_QUEUES) begin
        eligible[send_queue] <= 1'b1;
      end
      case (state)
        ST_DECIDE: begin
          if (stay) begin
            state <= ST_GRANT;
          end else if (|eligible) begin
            pointer_held <= 1'b0;
            state        <= ST_GROUP;
          end
        end
        ST_GROUP: begin
          state <= ST_QUEUE;
        end
        ST_QUEUE: begin
          state <= ST_GRANT;
        end
        ST_GRANT: begin
          if (grant_ready) begin
            state <= ST_WAIT;
          end
        end
        ST_WAIT: begin
          if (grant_done) begin
            turns        <= pointer_held ? turns + 1'b1 : 5'd1;
            pointer      <= selected;
            pointer_held <= 1'b1;
            weight       <= entry.weight;
            if (grant_last) begin
              eligible[selected] <= 1'b0;
            end
            state <= ST_PUSH;
          end
        end
        ST_PUSH: begin
          if (record_ready) begin
            state <= ST_DECIDE;
          end
        end
        default: begin
          state <= ST_DECIDE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == ST_DECIDE) begin
      selected <= pointer;
    end
    if (state == ST_GROUP) begin
      search_group <= chosen_group;
      search_mask  <= chosen_mask;
    end
    if (state == ST_QUEUE) begin
      selected <= {search_group, lowest(candidates)};
    end
  end

  assign grant_valid = (state == ST_GRANT);
  assign grant_queue = selected;

  // segment record
  tso_clock_gate u_record_gate (
    .clk_in      (clk),
    .enable      ((state == ST_WAIT) && grant_done),
    .test_enable (test_mode),
    .clk_out     (record_clock)
  );

  always_ff @(posedge record_clock) begin
    record_segment.queue    <= selected;
    record_segment.index    <= entry.index[9:0];
    record_segment.offset   <= entry.offset[15:0];
    record_segment.payload  <= grant_payload;
    record_segment.last     <= grant_last;
    record_segment.geometry <= entry.geometry;
    record_offset           <= entry.offset;
    record_address          <= entry.address;
  end

  assign record_valid = (state == ST_PUSH);

endmodule
