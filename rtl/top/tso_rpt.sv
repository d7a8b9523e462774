// Report merge. Each partition's report is taken into a holding register in
// the band above it, behind a registered ready. The held reports enter one
// Gray FIFO round-robin, and the fabric side drives rpt_* from its own
// register. After a core reset the fabric side offers the RESET report there
// before any other.
module tso_rpt
  import tso_pkg::*;
(
  input  logic             test_mode,
  input  logic             clk,
  input  logic             rst_n,

  // partition reports
  input  logic [3:0]       port_valid,
  output logic [3:0]       port_ready,
  input  logic [3:0][63:0] port_data,

  // fabric side
  input  logic             clk_fabric,
  input  logic             fabric_reset_n,
  input  logic             fabric_open,
  input  logic             fabric_fifo_rst_n,
  input  logic             report_reset,
  output logic             reset_report_taken,
  output logic             rpt_valid,
  input  logic             rpt_ready,
  output logic [63:0]      rpt_data
);

  localparam logic [63:0] RESET_REPORT = {RPT_RESET, 60'd0};

  logic [3:0]       held_valid;
  logic [3:0][63:0] held_data;
  logic [3:0]       held_grant;
  logic [3:0]       held_take;
  logic             fifo_full;
  logic [63:0]      merged_data;

  logic             fifo_valid;
  logic [63:0]      fifo_data;
  logic             fifo_ready;
  logic             offered;
  logic             reset_report;
  logic             output_free;

  // holding registers
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!rst_n) begin
        held_valid[p] <= 1'b0;
        port_ready[p] <= 1'b0;
      end else if (port_valid[p] && port_ready[p]) begin
        held_valid[p] <= 1'b1;
        port_ready[p] <= 1'b0;
      end else if (held_take[p]) begin
        held_valid[p] <= 1'b0;
        port_ready[p] <= 1'b1;
      end else begin
        port_ready[p] <= ~held_valid[p];
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_held
    tso_load_register #(
      .WIDTH (64)
    ) u_held (
      .clk       (clk),
      .test_mode (test_mode),
      .load      (port_valid[p] & port_ready[p]),
      .d         (port_data[p]),
      .q         (held_data[p])
    );
  end

  // round-robin merge
  tso_rr_arbiter #(
    .N (4)
  ) u_merge_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (held_valid),
    .taken   (~fifo_full),
    .grant   (held_grant)
  );

  assign held_take = held_grant & {4{~fifo_full}};

  always_comb begin
    merged_data = '0;
    for (int p = 0; p < 4; p++) begin
      if (held_grant[p]) begin
        merged_data = held_data[p];
      end
    end
  end

  tso_gray_fifo #(
    .WIDTH           (64),
    .DEPTH_LOG2      (2),
    .REGISTERED_READ (1'b0),
    .ROW_GATES       (1'b1)
  ) u_report_fifo (
    .test_mode   (test_mode),
    .write_clk   (clk),
    .write_rst_n (rst_n),
    .write_valid (held_take != '0),
    .write_data  (merged_data),
    .write_full  (fifo_full),
    .read_clk    (clk_fabric),
    .read_rst_n  (fabric_fifo_rst_n),
    .read_enable (fabric_open),
    .read_valid  (fifo_valid),
    .read_data   (fifo_data),
    .read_ready  (fifo_ready)
  );

  // fabric output register
  assign output_free        = ~offered | rpt_ready;
  assign fifo_ready         = fabric_open & output_free & ~report_reset;
  assign reset_report_taken = offered & rpt_ready & reset_report;

  always_ff @(posedge clk_fabric) begin
    if (!fabric_open) begin
      offered      <= 1'b0;
      reset_report <= 1'b0;
    end else if (output_free) begin
      if (report_reset && !reset_report) begin
        offered      <= 1'b1;
        reset_report <= 1'b1;
      end else begin
        offered      <= fifo_valid & ~report_reset;
        reset_report <= 1'b0;
      end
    end
  end

  tso_load_register #(
    .WIDTH (64)
  ) u_output (
    .clk       (clk_fabric),
    .test_mode (test_mode),
    .load      (output_free),
    .d         ((report_reset && !reset_report) ? RESET_REPORT : fifo_data),
    .q         (rpt_data)
  );

  // A fabric reset takes the report off the port at once.
  assign rpt_valid = offered & fabric_reset_n;

endmodule
