// Frame output.
// Header words and payload words wait in their own FIFOs, filled ahead by the header
// unit and the segment buffer, and the last header word of a frame whose header does not
// end on a word boundary is joined with the first payload word. Words leave through two
// word registers written in turn and read through a read pointer, and a word is emitted
// only while the registered occupancy shows room. tx_ready steers only the read pointer,
// the occupancy and valid flops and the send-end bookkeeping, never the word registers.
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

  input  logic         drop_end,
  input  logic [5:0]   drop_queue,
  input  logic [9:0]   drop_index,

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
  frame_t       frame_entry;
  frame_t       frame_head;
  logic         head_end_only;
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
  out_word_t    entry_0;
  out_word_t    entry_1;
  out_word_t    head;
  logic         write_pointer;
  logic         read_pointer;
  logic         buffer_full;
  logic         transfer;
  logic [1:0]   ends_kept;
  logic         end_room;
  logic         start_allowed;
  logic         end_pass;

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

  // The end of a send whose last segment was dropped takes the segment's place in the frame
  // FIFO, without words. The header unit offers a frame and a drop in different states, never both.
  always_comb begin
    frame_entry = frame;
    if (drop_end) begin
      frame_entry.queue = drop_queue;
      frame_entry.count = 11'(drop_index) + 11'd1;
    end
  end

  tso_fifo #(
    .WIDTH ($bits(frame_t) + 1),
    .DEPTH (2)
  ) u_frame_fifo (
    .clk       (clk),
    .reset_n   (reset_n),
    .test_mode (test_mode),
    .push      ((frame_valid && frame_ready) || drop_end),
    .push_data ({drop_end, frame_entry}),
    .pop       (frame_stop || end_pass),
    .head      ({head_end_only, frame_head}),
    .not_empty (frame_available),
    .full      (frame_full),
    .count     (frame_count)
  );

  assign frame_ready = !frame_full;

  // word selection
  assign join_words   = header_head[128] && (frame_head.header_lanes != 4'd0);
  assign words_after  = join_words ? frame_head.words - 10'd1 : frame_head.words;

  // A frame's first word leaves only once the frame's first payload word is in the payload FIFO,
  // which then holds no word of an earlier frame. From that word on the segment buffer's reader
  // stays on the segment, and its four credits cover the four cycles from a payload word taken to
  // the next one in the FIFO, so the frame's other payload words come one a cycle however late the
  // first one was. A send's last frame also starts only once room for its end is kept. A started
  // frame therefore waits neither for payload nor for reports.
  assign end_room      = (done_room > (3'(ends_kept) + 3'(done_valid)));
  assign start_allowed = !header_head[129] || (payload_available && (!frame_head.send_last || end_room));

  always_comb begin
    emit_header  = 1'b0;
    emit_payload = 1'b0;
    if (!buffer_full && frame_available && !head_end_only) begin
      if (in_payload) begin
        emit_payload = payload_available;
      end else if (header_available && start_allowed) begin
        if (!header_head[128]) begin
          emit_header = 1'b1;
        end else begin
          emit_header  = !join_words || payload_available;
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

  // output buffer
  // The word registers are written only on emit, so tx_ready never reaches their enables.
  // Their start and end bits are reset to keep tx_start and tx_end known out of reset.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_0.start <= 1'b0;
      entry_0.stop  <= 1'b0;
      entry_1.start <= 1'b0;
      entry_1.stop  <= 1'b0;
    end else if (emit) begin
      if (write_pointer) begin
        entry_1 <= word;
      end else begin
        entry_0 <= word;
      end
    end
  end

  assign transfer = tx_valid && tx_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      tx_valid      <= 1'b0;
      buffer_full   <= 1'b0;
    end else begin
      if (emit) begin
        write_pointer <= !write_pointer;
      end
      if (transfer) begin
        read_pointer <= !read_pointer;
      end
      if (emit && !transfer) begin
        tx_valid    <= 1'b1;
        buffer_full <= tx_valid;
      end else if (transfer && !emit) begin
        tx_valid    <= buffer_full;
        buffer_full <= 1'b0;
      end
    end
  end

  assign head = read_pointer ? entry_1 : entry_0;

  assign tx_data  = head.data;
  assign tx_bytes = head.bytes;
  assign tx_start = head.start;
  assign tx_end   = head.stop;
  assign tx_error = 1'b0;

  // send ends, kept from the first word of a send's last frame and reported once its last word has left
  // A dropped send's end leaves once every word ahead of it has been transferred.
  assign end_pass = frame_available && head_end_only && !tx_valid && end_room;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done_valid <= 1'b0;
      ends_kept  <= '0;
    end else begin
      done_valid <= (transfer && head.done) || end_pass;
      ends_kept  <= ends_kept + ((emit && word.start && frame_head.send_last) ? 2'd1 : 2'd0)
                    - ((transfer && head.done) ? 2'd1 : 2'd0);
    end
    done_queue <= end_pass ? frame_head.queue : head.queue;
    done_count <= end_pass ? frame_head.count : head.count;
  end

endmodule
