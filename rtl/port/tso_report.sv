// Report stream of the partition: error reports from the intake and one report a send.
// Drops are counted in the queue context as the header unit passes them, so that a
// send's report, built from the same entry when its end comes back from the frame output,
// carries the final counts. The end of a send whose last segment is dropped is handed to
// the frame output with the drop, so that it comes back behind the send's earlier frames.
module tso_report
  import tso_pkg::*;
  import tso_port_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [1:0]   port,

  input  logic         error_valid,
  output logic         error_ready,
  input  logic [3:0]   error_code,
  input  logic [5:0]   error_queue,
  input  logic [15:0]  error_cookie,

  input  logic         drop_valid,
  output logic         drop_ready,
  input  logic [5:0]   drop_queue,
  input  logic [9:0]   drop_index,
  input  logic         drop_last,
  output logic         end_valid,
  input  logic         end_ready,

  input  logic         done_valid,
  input  logic [5:0]   done_queue,
  input  logic [10:0]  done_count,
  output logic [2:0]   done_room,

  output logic         context_valid,
  input  logic         context_ready,
  output logic         context_drop,
  output logic [5:0]   context_queue,
  output logic [9:0]   context_index,
  input  logic         context_done,
  input  logic [10:0]  context_dropped,
  input  logic [10:0]  context_first,
  input  logic [15:0]  context_cookie,

  output logic         busy_clear,
  output logic [5:0]   busy_clear_queue,

  output logic         rpt_valid,
  input  logic         rpt_ready,
  output logic [63:0]  rpt_data
);

  typedef enum logic [1:0] {
    ST_IDLE,
    ST_OPERATION,
    ST_WAIT
  } state_t;

  logic         reset_n;
  state_t       state;
  logic [16:0]  done_head;
  logic         done_available;
  logic         done_full;
  logic [2:0]   done_count_stored;
  logic         done_pop;
  logic         out_push;
  logic [63:0]  out_report;
  logic [63:0]  out_head;
  logic         out_available;
  logic         out_full;
  logic [1:0]   out_count;
  logic         out_pop;
  logic [10:0]  operation_count;
  logic [10:0]  dropped;
  logic [10:0]  sent;
  logic [11:0]  first_dropped;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // send ends waiting for their queue's entry
  tso_fifo #(
    .WIDTH (17),
    .DEPTH (4)
  ) u_done_fifo (
    .clk       (clk),
    .reset_n   (reset_n),
    .test_mode (test_mode),
    .push      (done_valid),
    .push_data ({done_queue, done_count}),
    .pop       (done_pop),
    .head      (done_head),
    .not_empty (done_available),
    .full      (done_full),
    .count     (done_count_stored)
  );

  assign done_room = 3'd4 - done_count_stored;

  // one source at a time, errors first
  // A drop that waits for room in the frame output lets ends pass, since they make that room.
  assign error_ready = (state == ST_IDLE) && !out_full && error_valid;
  assign drop_ready  = (state == ST_IDLE) && !error_valid && drop_valid && (!drop_last || end_ready);
  assign done_pop    = (state == ST_IDLE) && !out_full && !error_valid && !drop_ready && done_available;
  assign end_valid   = drop_ready && drop_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= ST_IDLE;
    end else begin
      case (state)
        ST_IDLE: begin
          if (drop_ready || done_pop) begin
            state <= ST_OPERATION;
          end
        end
        ST_OPERATION: begin
          if (context_ready) begin
            state <= ST_WAIT;
          end
        end
        ST_WAIT: begin
          if (context_done) begin
            state <= ST_IDLE;
          end
        end
        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (drop_ready) begin
      context_drop    <= 1'b1;
      context_queue   <= drop_queue;
      context_index   <= drop_index;
    end else if (done_pop) begin
      context_drop    <= 1'b0;
      context_queue   <= done_head[16:11];
      operation_count <= done_head[10:0];
    end
  end

  assign context_valid = (state == ST_OPERATION);

  // report of a send
  assign dropped       = context_dropped;
  assign sent          = operation_count - dropped;
  assign first_dropped = (dropped == '0) ? 12'hFFF : 12'(context_first);

  always_comb begin
    out_push   = 1'b0;
    out_report = {error_code, port, error_queue, 12'd0, 12'hFFF, 12'd0, error_cookie};
    if (error_ready) begin
      out_push = 1'b1;
    end else if ((state == ST_WAIT) && context_done && !context_drop) begin
      out_push   = 1'b1;
      out_report = {RPT_DONE, port, context_queue, 12'(sent), first_dropped, 12'(dropped), context_cookie};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy_clear <= 1'b0;
    end else begin
      busy_clear <= (state == ST_WAIT) && context_done && !context_drop;
    end
    busy_clear_queue <= context_queue;
  end

  // output register
  tso_fifo #(
    .WIDTH (64),
    .DEPTH (2)
  ) u_out_fifo (
    .clk       (clk),
    .reset_n   (reset_n),
    .test_mode (test_mode),
    .push      (out_push),
    .push_data (out_report),
    .pop       (out_pop),
    .head      (out_head),
    .not_empty (out_available),
    .full      (out_full),
    .count     (out_count)
  );

  assign out_pop = out_available && (!rpt_valid || rpt_ready);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rpt_valid <= 1'b0;
      rpt_data  <= '0;
    end else if (!rpt_valid || rpt_ready) begin
      rpt_valid <= out_available;
      if (out_available) begin
        rpt_data <= out_head;
      end
    end
  end

endmodule
