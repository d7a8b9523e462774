// Frame output.
// Header words and payload words wait in their own FIFOs, filled ahead by the header
// unit and the segment buffer. The last header word of a frame whose header does not
// end on a word boundary is joined with the first payload word, and the next frame
// starts in the cycle after the previous one ends. The port registers form a two-entry
// skid buffer, so tx_ready only steers the output registers.
module tso_txout
  import tso_port_pkg::*;
#(
  parameter int HEADER_DEPTH  = 4,
  parameter int PAYLOAD_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         header_valid,
  input  logic [127:0] header_data,
  input  logic         header_first,
  input  logic         header_end,
  output logic         header_taken,

  input  logic         frame_valid,
  input  frame_t       frame,
  output logic         frame_ready,

  input  logic         payload_valid,
  input  logic [127:0] payload_data,
  output logic         payload_taken,

  input  logic [2:0]   done_room,
  output logic         done_valid,
  output logic [5:0]   done_queue,
  output logic [10:0]  done_count,

  output logic         tx_valid,
  input  logic         tx_ready,
  output logic [127:0] tx_data,
  output logic [4:0]   tx_bytes,
  output logic         tx_start,
  output logic         tx_end,
  output logic         tx_error
);

  typedef struct packed {
    logic [127:0] data;
    logic [4:0]   bytes;
    logic         start;
    logic         stop;
    logic         done;
    logic [5:0]   queue;
    logic [10:0]  count;
  } out_word_t;

  logic         reset_n;

  logic [129:0] header_head;
  logic         header_available;
  logic         header_full;
  logic [2:0]   header_count;
  logic [127:0] payload_head;
  logic         payload_available;
  logic         payload_full;
  logic [2:0]   payload_count;
  frame_t       frame_head;
  logic         frame_available;
  logic         frame_full;
  logic [1:0]   frame_count;

  logic         in_payload;
  logic [9:0]   payload_left;
  logic         join_words;
  logic         emit;
  logic         emit_header;
  logic         emit_payload;
  logic         frame_stop;
  logic [9:0]   words_after;
  logic [15:0]  header_lanes;
  out_word_t    word;
  out_word_t    port_word;
  out_word_t    skid_word;
  logic         skid_valid;
  logic         transfer;
  logic [1:0]   done_held;
  logic         done_allowed;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // input FIFOs
  tso_fifo #(
    .WIDTH (130),
    .DEPTH (HEADER_DEPTH)
  ) u_header_fifo (
    .clk       (clk),
    .reset_n   (reset_n),
    .test_mode (test_mode),
    .push      (header_valid),
    .push_data ({header_first, header_end, header_data}),
    .pop       (header_taken),
    .head      (header_head),
    .not_empty (header_available),
    .full      (header_full),
    .count     (header_count)
  );

  tso_fifo #(
    .WIDTH (128),
    .DEPTH (PAYLOAD_DEPTH)
  ) u_payload_fifo (
    .clk       (clk),
    .reset_n   (reset_n),
    .test_mode (test_mode),
    .push      (payload_valid),
    .push_data (payload_data),
    .pop       (payload_taken),
    .head      (payload_head),
    .not_empty (payload_available),
    .full      (payload_full),
    .count     (payload_count)
  );

  tso_fifo #(
    .WIDTH ($bits(frame_t)),
    .DEPTH (2)
  ) u_frame_fifo (
    .clk       (clk),
    .reset_n   (reset_n),
    .test_mode (test_mode),
    .push      (frame_valid && frame_ready),
    .push_data (frame),
    .pop       (frame_stop),
    .head      (frame_head),
    .not_empty (frame_available),
    .full      (frame_full),
    .count     (frame_count)
  );

  assign frame_ready = !frame_full;

  // word selection
  assign join_words   = header_head[128] && (frame_head.header_lanes != 4'd0);
  assign words_after  = join_words ? frame_head.words - 10'd1 : frame_head.words;
  assign done_allowed = (done_room > (3'(done_held) + 3'(done_valid)));

  always_comb begin
    emit_header  = 1'b0;
    emit_payload = 1'b0;
    if (!skid_valid && frame_available) begin
      if (in_payload) begin
        emit_payload = payload_available && ((payload_left != 10'd1) || !frame_head.send_last || done_allowed);
      end else if (header_available) begin
        if (!header_head[128]) begin
          emit_header = 1'b1;
        end else begin
          emit_header  = (!join_words || payload_available)
                         && ((words_after != '0) || !frame_head.send_last || done_allowed);
          emit_payload = emit_header && join_words;
        end
      end
    end
  end

  assign emit          = emit_header || emit_payload;
  assign header_taken  = emit_header;
  assign payload_taken = emit_payload;
  assign frame_stop    = emit && (in_payload ? (payload_left == 10'd1) : (header_head[128] && words_after == '0));

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      header_lanes[lane] = !header_head[128] || !join_words || (4'(lane) < frame_head.header_lanes);
    end
  end

  always_comb begin
    word.start = !in_payload && header_head[129];
    word.stop  = frame_stop;
    word.bytes = (frame_stop && frame_head.end_lanes != 4'd0) ? {1'b0, frame_head.end_lanes} : 5'd16;
    word.done  = frame_stop && frame_head.send_last;
    word.queue = frame_head.queue;
    word.count = frame_head.count;
    for (int lane = 0; lane < 16; lane++) begin
      if (in_payload || !header_lanes[lane]) begin
        word.data[8*lane +: 8] = payload_head[8*lane +: 8];
      end else begin
        word.data[8*lane +: 8] = header_head[8*lane +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_payload   <= 1'b0;
      payload_left <= '0;
    end else if (emit) begin
      if (frame_stop) begin
        in_payload <= 1'b0;
      end else if (in_payload) begin
        payload_left <= payload_left - 1'b1;
      end else if (header_head[128]) begin
        in_payload   <= 1'b1;
        payload_left <= words_after;
      end
    end
  end

  // port registers and skid entry
  assign transfer = tx_valid && tx_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tx_valid   <= 1'b0;
      skid_valid <= 1'b0;
      port_word  <= '0;
    end else begin
      if (transfer || !tx_valid) begin
        if (skid_valid) begin
          port_word  <= skid_word;
          skid_valid <= 1'b0;
          tx_valid   <= 1'b1;
        end else begin
          tx_valid <= emit;
          if (emit) begin
            port_word <= word;
          end
        end
      end else if (emit) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      skid_word <= word;
    end
  end

  assign tx_data  = port_word.data;
  assign tx_bytes = port_word.bytes;
  assign tx_start = port_word.start;
  assign tx_end   = port_word.stop;
  assign tx_error = 1'b0;

  // send ends, reported once the last word has left
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done_valid <= 1'b0;
      done_held  <= '0;
    end else begin
      done_valid <= transfer && port_word.done;
      done_held  <= done_held + ((emit && word.done) ? 2'd1 : 2'd0) - ((transfer && port_word.done) ? 2'd1 : 2'd0);
    end
    done_queue <= port_word.queue;
    done_count <= port_word.count;
  end

endmodule
