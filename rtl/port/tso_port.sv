// Transmit segmentation partition, one per frame port
module tso_port
  import tso_port_pkg::*;
#(
  parameter int NUM_QUEUES = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,

  output logic         rdreq_valid,
  input  logic         rdreq_ready,
  output logic [71:0]  rdreq_data,

  input  logic         lane_valid,
  input  logic [127:0] lane_data,
  input  logic         lane_poison,
  input  logic         lane_last,
  output logic         lane_credit,

  output logic         rpt_valid,
  input  logic         rpt_ready,
  output logic [63:0]  rpt_data,

  output logic         tx_valid,
  input  logic         tx_ready,
  output logic [127:0] tx_data,
  output logic [4:0]   tx_bytes,
  output logic         tx_start,
  output logic         tx_end,
  output logic         tx_error
);

  localparam int HEADER_DEPTH  = 4;
  localparam int PAYLOAD_DEPTH = 4;

  logic                  reset_n;

  // intake
  logic                  intake_context_valid;
  context_op_t           intake_context_op;
  logic [5:0]            intake_context_queue;
  logic [127:0]          intake_context_beat;
  logic                  intake_context_ready;
  logic                  intake_context_done;
  logic                  intake_context_error;
  logic [3:0]            intake_context_code;
  logic                  template_write;
  logic [5:0]            template_queue;
  logic [2:0]            template_word;
  logic [127:0]          template_data;
  logic                  template_done;
  logic                  template_hold;
  logic                  error_valid;
  logic                  error_ready;
  logic [3:0]            error_code;
  logic [5:0]            error_queue;
  logic [15:0]           error_cookie;
  logic [1:0]            port;

  // queue context
  logic [NUM_QUEUES-1:0] busy;
  logic                  send_accepted;
  logic [5:0]            send_queue;
  context_t              context_entry;
  logic                  report_context_valid;
  logic                  report_context_ready;
  logic                  report_context_drop;
  logic [5:0]            report_context_queue;
  logic [9:0]            report_context_index;
  logic                  report_context_done;
  logic [10:0]           report_dropped;
  logic [10:0]           report_first;
  logic [15:0]           report_cookie;
  logic                  busy_clear;
  logic [5:0]            busy_clear_queue;
  logic                  grant_valid;
  logic                  grant_ready;
  logic [5:0]            grant_queue;
  logic                  grant_done;
  logic [12:0]           grant_payload;
  logic                  grant_last;

  // scheduler to fetch
  logic                  sched_valid;
  logic                  sched_ready;
  segment_t              sched_segment;
  logic [16:0]           sched_offset;
  logic [63:0]           sched_address;

  // fetch to aligner
  logic                  align_valid;
  logic                  align_ready;
  align_t                align_record;

  // aligner to segment buffer
  logic [10:0]           free_words;
  logic                  table_room;
  logic                  alloc_valid;
  segment_t              alloc_segment;
  logic [9:0]            alloc_words;
  logic                  word_valid;
  logic [127:0]          word_data;
  logic                  word_first;
  logic                  word_last;
  logic                  word_poison;

  // segment buffer to header and output
  logic                  table_allocated;
  logic                  table_complete;
  segment_t              table_segment;
  logic [9:0]            table_words;
  logic [15:0]           table_checksum;
  logic                  table_dropped;
  logic                  table_pop;
  logic                  payload_valid;
  logic [127:0]          payload_data;
  logic                  payload_taken;

  // header unit to output and report
  logic                  header_valid;
  logic [127:0]          header_data;
  logic                  header_first;
  logic                  header_end;
  logic                  header_taken;
  logic                  frame_valid;
  frame_t                frame;
  logic                  frame_ready;
  logic                  drop_valid;
  logic                  drop_ready;
  logic [5:0]            drop_queue;
  logic [9:0]            drop_index;
  logic                  drop_last;

  // output to report
  logic                  end_valid;
  logic [2:0]            done_room;
  logic                  done_valid;
  logic [5:0]            done_queue;
  logic [10:0]           done_count;

  // reset, held off in scan shift
  tso_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (reset_n)
  );

  // chains are stitched after placement
  assign scan_out = 4'b0000;

  tso_intake #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_intake (
    .clk            (clk),
    .rst_n          (reset_n),
    .test_mode      (test_mode),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .busy           (busy),
    .context_valid  (intake_context_valid),
    .context_op     (intake_context_op),
    .context_queue  (intake_context_queue),
    .context_beat   (intake_context_beat),
    .context_ready  (intake_context_ready),
    .context_done   (intake_context_done),
    .context_error  (intake_context_error),
    .context_code   (intake_context_code),
    .template_write (template_write),
    .template_queue (template_queue),
    .template_word  (template_word),
    .template_data  (template_data),
    .template_done  (template_done),
    .template_hold  (template_hold),
    .error_valid    (error_valid),
    .error_ready    (error_ready),
    .error_code     (error_code),
    .error_queue    (error_queue),
    .error_cookie   (error_cookie),
    .port           (port)
  );

  tso_qctx #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_qctx (
    .clk              (clk),
    .rst_n            (reset_n),
    .test_mode        (test_mode),
    .intake_valid     (intake_context_valid),
    .intake_ready     (intake_context_ready),
    .intake_op        (intake_context_op),
    .intake_queue     (intake_context_queue),
    .intake_beat      (intake_context_beat),
    .intake_done      (intake_context_done),
    .intake_error     (intake_context_error),
    .intake_code      (intake_context_code),
    .template_done    (template_done),
    .template_queue   (template_queue),
    .report_valid     (report_context_valid),
    .report_ready     (report_context_ready),
    .report_drop      (report_context_drop),
    .report_queue     (report_context_queue),
    .report_index     (report_context_index),
    .report_done      (report_context_done),
    .busy_clear       (busy_clear),
    .busy_clear_queue (busy_clear_queue),
    .grant_valid      (grant_valid),
    .grant_ready      (grant_ready),
    .grant_queue      (grant_queue),
    .grant_done       (grant_done),
    .grant_payload    (grant_payload),
    .grant_last       (grant_last),
    .entry            (context_entry),
    .report_dropped   (report_dropped),
    .report_first     (report_first),
    .report_cookie    (report_cookie),
    .busy             (busy),
    .send_accepted    (send_accepted),
    .send_queue       (send_queue)
  );

  tso_sched #(
    .NUM_QUEUES (NUM_QUEUES)
  ) u_sched (
    .clk            (clk),
    .rst_n          (reset_n),
    .test_mode      (test_mode),
    .send_accepted  (send_accepted),
    .send_queue     (send_queue),
    .grant_valid    (grant_valid),
    .grant_queue    (grant_queue),
    .grant_ready    (grant_ready),
    .grant_done     (grant_done),
    .entry          (context_entry),
    .grant_payload  (grant_payload),
    .grant_last     (grant_last),
    .record_valid   (sched_valid),
    .record_ready   (sched_ready),
    .record_segment (sched_segment),
    .record_offset  (sched_offset),
    .record_address (sched_address)
  );

  tso_fetch u_fetch (
    .clk            (clk),
    .rst_n          (reset_n),
    .test_mode      (test_mode),
    .record_valid   (sched_valid),
    .record_ready   (sched_ready),
    .record_segment (sched_segment),
    .record_offset  (sched_offset),
    .record_address (sched_address),
    .rdreq_valid    (rdreq_valid),
    .rdreq_ready    (rdreq_ready),
    .rdreq_data     (rdreq_data),
    .align_valid    (align_valid),
    .align_ready    (align_ready),
    .align_record   (align_record)
  );

  tso_align u_align (
    .clk           (clk),
    .rst_n         (reset_n),
    .test_mode     (test_mode),
    .lane_valid    (lane_valid),
    .lane_data     (lane_data),
    .lane_poison   (lane_poison),
    .lane_last     (lane_last),
    .lane_credit   (lane_credit),
    .record_push   (align_valid),
    .record        (align_record),
    .record_ready  (align_ready),
    .free_words    (free_words),
    .table_room    (table_room),
    .alloc_valid   (alloc_valid),
    .alloc_segment (alloc_segment),
    .alloc_words   (alloc_words),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_first    (word_first),
    .word_last     (word_last),
    .word_poison   (word_poison)
  );

  tso_segbuf #(
    .PAYLOAD_DEPTH (PAYLOAD_DEPTH)
  ) u_segbuf (
    .clk              (clk),
    .rst_n            (reset_n),
    .test_mode        (test_mode),
    .alloc_valid      (alloc_valid),
    .alloc_segment    (alloc_segment),
    .alloc_words      (alloc_words),
    .free_words       (free_words),
    .table_room       (table_room),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_first       (word_first),
    .word_last        (word_last),
    .word_poison      (word_poison),
    .header_allocated (table_allocated),
    .header_complete  (table_complete),
    .header_segment   (table_segment),
    .header_words     (table_words),
    .header_checksum  (table_checksum),
    .header_dropped   (table_dropped),
    .header_pop       (table_pop),
    .payload_valid    (payload_valid),
    .payload_data     (payload_data),
    .payload_taken    (payload_taken)
  );

  tso_hdr #(
    .HEADER_DEPTH (HEADER_DEPTH)
  ) u_hdr (
    .clk             (clk),
    .rst_n           (reset_n),
    .test_mode       (test_mode),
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
    .frame_ready     (frame_ready),
    .drop_valid      (drop_valid),
    .drop_queue      (drop_queue),
    .drop_index      (drop_index),
    .drop_last       (drop_last),
    .drop_ready      (drop_ready)
  );

  tso_txout #(
    .HEADER_DEPTH  (HEADER_DEPTH),
    .PAYLOAD_DEPTH (PAYLOAD_DEPTH)
  ) u_txout (
    .clk           (clk),
    .rst_n         (reset_n),
    .test_mode     (test_mode),
    .header_valid  (header_valid),
    .header_data   (header_data),
    .header_first  (header_first),
    .header_end    (header_end),
    .header_taken  (header_taken),
    .frame_valid   (frame_valid),
    .frame         (frame),
    .frame_ready   (frame_ready),
    .drop_end      (end_valid),
    .drop_queue    (drop_queue),
    .drop_index    (drop_index),
    .payload_valid (payload_valid),
    .payload_data  (payload_data),
    .payload_taken (payload_taken),
    .done_room     (done_room),
    .done_valid    (done_valid),
    .done_queue    (done_queue),
    .done_count    (done_count),
    .tx_valid      (tx_valid),
    .tx_ready      (tx_ready),
    .tx_data       (tx_data),
    .tx_bytes      (tx_bytes),
    .tx_start      (tx_start),
    .tx_end        (tx_end),
    .tx_error      (tx_error)
  );

  tso_report u_report (
    .clk              (clk),
    .rst_n            (reset_n),
    .test_mode        (test_mode),
    .port             (port),
    .error_valid      (error_valid),
    .error_ready      (error_ready),
    .error_code       (error_code),
    .error_queue      (error_queue),
    .error_cookie     (error_cookie),
    .drop_valid       (drop_valid),
    .drop_ready       (drop_ready),
    .drop_queue       (drop_queue),
    .drop_index       (drop_index),
    .drop_last        (drop_last),
    .end_valid        (end_valid),
    .end_ready        (frame_ready),
    .done_valid       (done_valid),
    .done_queue       (done_queue),
    .done_count       (done_count),
    .done_room        (done_room),
    .context_valid    (report_context_valid),
    .context_ready    (report_context_ready),
    .context_drop     (report_context_drop),
    .context_queue    (report_context_queue),
    .context_index    (report_context_index),
    .context_done     (report_context_done),
    .context_dropped  (report_dropped),
    .context_first    (report_first),
    .context_cookie   (report_cookie),
    .busy_clear       (busy_clear),
    .busy_clear_queue (busy_clear_queue),
    .rpt_valid        (rpt_valid),
    .rpt_ready        (rpt_ready),
    .rpt_data         (rpt_data)
  );

endmodule
