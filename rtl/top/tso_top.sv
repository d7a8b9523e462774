// Yttrialite-TSO top level. It holds the host interfaces, the reorder buffer
// and read arbiter, the lanes to the four port partitions, the report merge,
// and the clocks and resets around the core PLL.
module tso_top (
  // clocks and resets
  input  logic         fabric_clk,
  input  logic         ref_clk,
  input  logic         test_clk,
  input  logic         fabric_rst_n,
  input  logic         core_rst_n,
  input  logic         ref_rst_n,

  // descriptors and configuration
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,

  // completions
  input  logic         cpl_valid,
  input  logic [6:0]   cpl_tag,
  input  logic [511:0] cpl_data,
  input  logic         cpl_poison,

  // read requests
  output logic         rdreq_valid,
  input  logic         rdreq_ready,
  output logic [95:0]  rdreq_data,

  // reports
  output logic         rpt_valid,
  input  logic         rpt_ready,
  output logic [63:0]  rpt_data,

  // frames of port 0
  output logic         tx0_valid,
  input  logic         tx0_ready,
  output logic [127:0] tx0_data,
  output logic [4:0]   tx0_bytes,
  output logic         tx0_start,
  output logic         tx0_end,
  output logic         tx0_error,

  // frames of port 1
  output logic         tx1_valid,
  input  logic         tx1_ready,
  output logic [127:0] tx1_data,
  output logic [4:0]   tx1_bytes,
  output logic         tx1_start,
  output logic         tx1_end,
  output logic         tx1_error,

  // frames of port 2
  output logic         tx2_valid,
  input  logic         tx2_ready,
  output logic [127:0] tx2_data,
  output logic [4:0]   tx2_bytes,
  output logic         tx2_start,
  output logic         tx2_end,
  output logic         tx2_error,

  // frames of port 3
  output logic         tx3_valid,
  input  logic         tx3_ready,
  output logic [127:0] tx3_data,
  output logic [4:0]   tx3_bytes,
  output logic         tx3_start,
  output logic         tx3_end,
  output logic         tx3_error,

  // MAC clocks and resets
  output logic         mac0_clk,
  output logic         mac1_clk,
  output logic         mac2_clk,
  output logic         mac3_clk,
  output logic         mac0_rst_n,
  output logic         mac1_rst_n,
  output logic         mac2_rst_n,
  output logic         mac3_rst_n,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // clocks and resets
  logic clk_core;
  logic clk_fabric;
  logic clk_ref;
  logic core_reset_n;
  logic fabric_reset_n;
  logic fabric_run;
  logic fabric_fifo_rst_n;
  logic desc_enable;
  logic report_reset;
  logic reset_report_taken;
  logic outstanding_zero;

  // PLL
  logic       pll_clk;
  logic       pll_lock;
  logic       pll_enable;
  logic [7:0] pll_feedback_divider;
  logic [3:0] pll_reference_divider;
  logic       pll_hold;
  logic       pll_hold_ack;
  logic       lock_ref;
  logic [11:0] pll_config;
  logic       pll_load;

  // descriptor FIFOs
  logic [3:0]        fifo_push;
  logic [127:0]      fifo_data;
  logic [3:0]        fifo_full;

  // partitions
  logic [3:0]        port_desc_valid;
  logic [3:0]        port_desc_ready;
  logic [3:0][127:0] port_desc_data;
  logic [3:0]        port_rdreq_valid;
  logic [3:0]        port_rdreq_ready;
  logic [3:0][71:0]  port_rdreq_data;
  logic [3:0]        lane_valid;
  logic [3:0][127:0] lane_data;
  logic [3:0]        lane_poison;
  logic [3:0]        lane_last;
  logic [3:0]        lane_credit;
  logic [3:0]        port_rpt_valid;
  logic [3:0]        port_rpt_ready;
  logic [3:0][63:0]  port_rpt_data;
  logic [3:0][3:0]   port_scan_out;

  // tags and reads
  logic [3:0]        list_valid;
  logic [3:0][6:0]   list_tag;
  logic [3:0]        list_pop;
  logic [3:0]        free_valid;
  logic [3:0][6:0]   free_tag;
  logic              completion;
  logic              notice_valid;
  logic [6:0]        notice_tag;
  logic              status_read;
  logic [6:0]        status_address;
  logic              status_poison;
  logic [3:0]        pair_read;
  logic [3:0][6:0]   pair_address;
  logic [3:0][127:0] pair_data;
  logic [3:0]        word_valid;
  logic [3:0][1:0]   word_port;
  logic [3:0]        word_poison;
  logic [3:0]        credit_return;

  // clocks, resets and PLL
  tso_clkrst u_clkrst (
    .fabric_clk         (fabric_clk),
    .ref_clk            (ref_clk),
    .test_clk           (test_clk),
    .test_mode          (test_mode),
    .fabric_rst_n       (fabric_rst_n),
    .core_rst_n         (core_rst_n),
    .ref_rst_n          (ref_rst_n),
    .pll_clk            (pll_clk),
    .pll_lock           (pll_lock),
    .clk_core           (clk_core),
    .clk_fabric         (clk_fabric),
    .clk_ref            (clk_ref),
    .core_reset_n       (core_reset_n),
    .fabric_reset_n     (fabric_reset_n),
    .fabric_run         (fabric_run),
    .fabric_fifo_rst_n  (fabric_fifo_rst_n),
    .desc_enable        (desc_enable),
    .report_reset       (report_reset),
    .reset_report_taken (reset_report_taken),
    .pll_load           (pll_load),
    .outstanding_zero   (outstanding_zero),
    .pll_hold           (pll_hold),
    .lock_ref           (lock_ref),
    .pll_hold_ack       (pll_hold_ack)
  );

  tso_pllctl u_pllctl (
    .clk_ref           (clk_ref),
    .hold              (pll_hold),
    .lock_ref          (lock_ref),
    .hold_ack          (pll_hold_ack),
    .clk_fabric        (clk_fabric),
    .fabric_reset_n    (fabric_reset_n),
    .pll_config        (pll_config),
    .pll_enable        (pll_enable),
    .feedback_divider  (pll_feedback_divider),
    .reference_divider (pll_reference_divider)
  );

  core_pll u_pll (
    .ref_clk (clk_ref),
    .enable  (pll_enable),
    .fb_div  (pll_feedback_divider),
    .ref_div (pll_reference_divider),
    .clk_out (pll_clk),
    .lock    (pll_lock)
  );

  // The MAC clocks are taken from the core tree beside the frame port registers.
  assign mac0_clk   = clk_core;
  assign mac1_clk   = clk_core;
  assign mac2_clk   = clk_core;
  assign mac3_clk   = clk_core;
  assign mac0_rst_n = core_reset_n;
  assign mac1_rst_n = core_reset_n;
  assign mac2_rst_n = core_reset_n;
  assign mac3_rst_n = core_reset_n;

  // configuration decode
  tso_cfg u_cfg (
    .test_mode      (test_mode),
    .clk            (clk_fabric),
    .fabric_reset_n (fabric_reset_n),
    .open           (fabric_run),
    .desc_enable    (desc_enable),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .port_push      (fifo_push),
    .port_data      (fifo_data),
    .port_full      (fifo_full),
    .pll_config     (pll_config),
    .pll_running    ({pll_reference_divider, pll_feedback_divider}),
    .pll_load       (pll_load)
  );

  tso_gray_fifo #(
    .WIDTH           (128),
    .DEPTH_LOG2      (1),
    .REGISTERED_READ (1'b1),
    .ROW_GATES       (1'b1)
  ) u_desc_fifo0 (
    .test_mode   (test_mode),
    .write_clk   (clk_fabric),
    .write_rst_n (fabric_fifo_rst_n),
    .write_valid (fifo_push[0]),
    .write_data  (fifo_data),
    .write_full  (fifo_full[0]),
    .read_clk    (clk_core),
    .read_rst_n  (core_reset_n),
    .read_enable (1'b1),
    .read_valid  (port_desc_valid[0]),
    .read_data   (port_desc_data[0]),
    .read_ready  (port_desc_ready[0])
  );

  tso_gray_fifo #(
    .WIDTH           (128),
    .DEPTH_LOG2      (1),
    .REGISTERED_READ (1'b1),
    .ROW_GATES       (1'b1)
  ) u_desc_fifo1 (
    .test_mode   (test_mode),
    .write_clk   (clk_fabric),
    .write_rst_n (fabric_fifo_rst_n),
    .write_valid (fifo_push[1]),
    .write_data  (fifo_data),
    .write_full  (fifo_full[1]),
    .read_clk    (clk_core),
    .read_rst_n  (core_reset_n),
    .read_enable (1'b1),
    .read_valid  (port_desc_valid[1]),
    .read_data   (port_desc_data[1]),
    .read_ready  (port_desc_ready[1])
  );

  tso_gray_fifo #(
    .WIDTH           (128),
    .DEPTH_LOG2      (1),
    .REGISTERED_READ (1'b1),
    .ROW_GATES       (1'b1)
  ) u_desc_fifo2 (
    .test_mode   (test_mode),
    .write_clk   (clk_fabric),
    .write_rst_n (fabric_fifo_rst_n),
    .write_valid (fifo_push[2]),
    .write_data  (fifo_data),
    .write_full  (fifo_full[2]),
    .read_clk    (clk_core),
    .read_rst_n  (core_reset_n),
    .read_enable (1'b1),
    .read_valid  (port_desc_valid[2]),
    .read_data   (port_desc_data[2]),
    .read_ready  (port_desc_ready[2])
  );

  tso_gray_fifo #(
    .WIDTH           (128),
    .DEPTH_LOG2      (1),
    .REGISTERED_READ (1'b1),
    .ROW_GATES       (1'b1)
  ) u_desc_fifo3 (
    .test_mode   (test_mode),
    .write_clk   (clk_fabric),
    .write_rst_n (fabric_fifo_rst_n),
    .write_valid (fifo_push[3]),
    .write_data  (fifo_data),
    .write_full  (fifo_full[3]),
    .read_clk    (clk_core),
    .read_rst_n  (core_reset_n),
    .read_enable (1'b1),
    .read_valid  (port_desc_valid[3]),
    .read_data   (port_desc_data[3]),
    .read_ready  (port_desc_ready[3])
  );

  // requests and tags
  tso_req u_req (
    .test_mode        (test_mode),
    .clk              (clk_core),
    .rst_n            (core_reset_n),
    .run_valid        (port_rdreq_valid),
    .run_ready        (port_rdreq_ready),
    .run_data         (port_rdreq_data),
    .list_valid       (list_valid),
    .list_tag         (list_tag),
    .list_pop         (list_pop),
    .free_valid       (free_valid),
    .free_tag         (free_tag),
    .clk_fabric       (clk_fabric),
    .fabric_reset_n   (fabric_reset_n),
    .fabric_open       (fabric_run),
    .fabric_fifo_rst_n (fabric_fifo_rst_n),
    .rdreq_valid      (rdreq_valid),
    .rdreq_ready      (rdreq_ready),
    .rdreq_data       (rdreq_data),
    .completion       (completion),
    .outstanding_zero (outstanding_zero)
  );

  // reorder buffer
  tso_rob u_rob (
    .test_mode      (test_mode),
    .clk_fabric     (clk_fabric),
    .fabric_reset_n (fabric_reset_n),
    .fabric_open       (fabric_run),
    .fabric_fifo_rst_n (fabric_fifo_rst_n),
    .cpl_valid      (cpl_valid),
    .cpl_tag        (cpl_tag),
    .cpl_data       (cpl_data),
    .cpl_poison     (cpl_poison),
    .completion     (completion),
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .notice_valid   (notice_valid),
    .notice_tag     (notice_tag),
    .status_read    (status_read),
    .status_address (status_address),
    .status_poison  (status_poison),
    .pair_read      (pair_read),
    .pair_address   (pair_address),
    .pair_data      (pair_data)
  );

  // read arbiter
  tso_rdarb u_rdarb (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .list_valid     (list_valid),
    .list_tag       (list_tag),
    .list_pop       (list_pop),
    .notice_valid   (notice_valid),
    .notice_tag     (notice_tag),
    .status_read    (status_read),
    .status_address (status_address),
    .status_poison  (status_poison),
    .pair_read      (pair_read),
    .pair_address   (pair_address),
    .word_valid     (word_valid),
    .word_port      (word_port),
    .word_poison    (word_poison),
    .credit_return  (credit_return),
    .free_valid     (free_valid),
    .free_tag       (free_tag)
  );

  // crossbar and lanes
  tso_xbar u_xbar (
    .clk           (clk_core),
    .rst_n         (core_reset_n),
    .pair_data     (pair_data),
    .word_valid    (word_valid),
    .word_port     (word_port),
    .word_poison   (word_poison),
    .lane_valid    (lane_valid),
    .lane_data     (lane_data),
    .lane_poison   (lane_poison),
    .lane_last     (lane_last),
    .lane_credit   (lane_credit),
    .credit_return (credit_return)
  );

  // report merge
  tso_rpt u_rpt (
    .test_mode          (test_mode),
    .clk                (clk_core),
    .rst_n              (core_reset_n),
    .port_valid         (port_rpt_valid),
    .port_ready         (port_rpt_ready),
    .port_data          (port_rpt_data),
    .clk_fabric         (clk_fabric),
    .fabric_reset_n     (fabric_reset_n),
    .fabric_open        (fabric_run),
    .fabric_fifo_rst_n  (fabric_fifo_rst_n),
    .report_reset       (report_reset),
    .reset_report_taken (reset_report_taken),
    .rpt_valid          (rpt_valid),
    .rpt_ready          (rpt_ready),
    .rpt_data           (rpt_data)
  );

  // port partitions

  tso_port u_port0 (
    .clk         (clk_core),
    .rst_n       (core_reset_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (port_scan_out[0]),
    .desc_valid  (port_desc_valid[0]),
    .desc_ready  (port_desc_ready[0]),
    .desc_data   (port_desc_data[0]),
    .rdreq_valid (port_rdreq_valid[0]),
    .rdreq_ready (port_rdreq_ready[0]),
    .rdreq_data  (port_rdreq_data[0]),
    .lane_valid  (lane_valid[0]),
    .lane_data   (lane_data[0]),
    .lane_poison (lane_poison[0]),
    .lane_last   (lane_last[0]),
    .lane_credit (lane_credit[0]),
    .rpt_valid   (port_rpt_valid[0]),
    .rpt_ready   (port_rpt_ready[0]),
    .rpt_data    (port_rpt_data[0]),
    .tx_valid    (tx0_valid),
    .tx_ready    (tx0_ready),
    .tx_data     (tx0_data),
    .tx_bytes    (tx0_bytes),
    .tx_start    (tx0_start),
    .tx_end      (tx0_end),
    .tx_error    (tx0_error)
  );

  tso_port u_port1 (
    .clk         (clk_core),
    .rst_n       (core_reset_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (port_scan_out[1]),
    .desc_valid  (port_desc_valid[1]),
    .desc_ready  (port_desc_ready[1]),
    .desc_data   (port_desc_data[1]),
    .rdreq_valid (port_rdreq_valid[1]),
    .rdreq_ready (port_rdreq_ready[1]),
    .rdreq_data  (port_rdreq_data[1]),
    .lane_valid  (lane_valid[1]),
    .lane_data   (lane_data[1]),
    .lane_poison (lane_poison[1]),
    .lane_last   (lane_last[1]),
    .lane_credit (lane_credit[1]),
    .rpt_valid   (port_rpt_valid[1]),
    .rpt_ready   (port_rpt_ready[1]),
    .rpt_data    (port_rpt_data[1]),
    .tx_valid    (tx1_valid),
    .tx_ready    (tx1_ready),
    .tx_data     (tx1_data),
    .tx_bytes    (tx1_bytes),
    .tx_start    (tx1_start),
    .tx_end      (tx1_end),
    .tx_error    (tx1_error)
  );

  tso_port u_port2 (
    .clk         (clk_core),
    .rst_n       (core_reset_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (port_scan_out[2]),
    .desc_valid  (port_desc_valid[2]),
    .desc_ready  (port_desc_ready[2]),
    .desc_data   (port_desc_data[2]),
    .rdreq_valid (port_rdreq_valid[2]),
    .rdreq_ready (port_rdreq_ready[2]),
    .rdreq_data  (port_rdreq_data[2]),
    .lane_valid  (lane_valid[2]),
    .lane_data   (lane_data[2]),
    .lane_poison (lane_poison[2]),
    .lane_last   (lane_last[2]),
    .lane_credit (lane_credit[2]),
    .rpt_valid   (port_rpt_valid[2]),
    .rpt_ready   (port_rpt_ready[2]),
    .rpt_data    (port_rpt_data[2]),
    .tx_valid    (tx2_valid),
    .tx_ready    (tx2_ready),
    .tx_data     (tx2_data),
    .tx_bytes    (tx2_bytes),
    .tx_start    (tx2_start),
    .tx_end      (tx2_end),
    .tx_error    (tx2_error)
  );

  tso_port u_port3 (
    .clk         (clk_core),
    .rst_n       (core_reset_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (port_scan_out[3]),
    .desc_valid  (port_desc_valid[3]),
    .desc_ready  (port_desc_ready[3]),
    .desc_data   (port_desc_data[3]),
    .rdreq_valid (port_rdreq_valid[3]),
    .rdreq_ready (port_rdreq_ready[3]),
    .rdreq_data  (port_rdreq_data[3]),
    .lane_valid  (lane_valid[3]),
    .lane_data   (lane_data[3]),
    .lane_poison (lane_poison[3]),
    .lane_last   (lane_last[3]),
    .lane_credit (lane_credit[3]),
    .rpt_valid   (port_rpt_valid[3]),
    .rpt_ready   (port_rpt_ready[3]),
    .rpt_data    (port_rpt_data[3]),
    .tx_valid    (tx3_valid),
    .tx_ready    (tx3_ready),
    .tx_data     (tx3_data),
    .tx_bytes    (tx3_bytes),
    .tx_start    (tx3_start),
    .tx_end      (tx3_end),
    .tx_error    (tx3_error)
  );

  // Scan is stitched after placement. Until then the partition chains reach
  // the ports, and the top's own four chains read 0.
  assign scan_out[15:0]  = port_scan_out & {16{test_mode}};
  assign scan_out[19:16] = '0;

endmodule
