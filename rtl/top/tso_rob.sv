// Reorder buffer of 128 slots of 64 bytes in eight two-clock banks and a
// ninth bank of slot status. Bank pair k holds bytes 16k to 16k+15 of every
// slot, and its output is taken into the bank-pair data register beside the
// banks. A completion beat is written into its slot at the edge that takes it,
// and one edge later, while the fabric side is open, its tag enters the
// notice FIFO, so the core reads a slot only after its write.
module tso_rob (
  input  logic                test_mode,

  input  logic                clk_fabric,
  input  logic                fabric_reset_n,
  input  logic                fabric_open,
  input  logic                fabric_fifo_rst_n,

  // completions
  input  logic                cpl_valid,
  input  logic [6:0]          cpl_tag,
  input  logic [511:0]        cpl_data,
  input  logic                cpl_poison,
  output logic                completion,

  // core side
  input  logic                clk,
  input  logic                rst_n,
  output logic                notice_valid,
  output logic [6:0]          notice_tag,

  input  logic                status_read,
  input  logic [6:0]          status_address,
  output logic                status_poison,

  input  logic [3:0]          pair_read,
  input  logic [3:0][6:0]     pair_address,
  output logic [3:0][127:0]   pair_data
);

  logic [6:0]        completion_tag;
  logic [63:0]       status_word;
  logic [3:0][127:0] bank_data;

  // The beat goes straight into the banks beside the completion pins, and
  // only its strobe and tag are registered for the count and the notice.
  always_ff @(posedge clk_fabric) begin
    if (!fabric_reset_n) begin
      completion <= 1'b0;
    end else begin
      completion <= cpl_valid;
    end
  end

  always_ff @(posedge clk_fabric) begin
    completion_tag <= cpl_tag;
  end

  // data banks
  for (genvar k = 0; k < 8; k++) begin : g_bank
    tso_regfile_128x64 u_bank (
      .write_clk     (clk_fabric),
      .write         (cpl_valid),
      .write_address (cpl_tag),
      .write_data    (cpl_data[64*k +: 64]),
      .read_clk      (clk),
      .read          (pair_read[k/2]),
      .read_address  (pair_address[k/2]),
      .read_data     (bank_data[k/2][64*(k%2) +: 64])
    );
  end

  // bank-pair data register
  always_ff @(posedge clk) begin
    pair_data <= bank_data;
  end

  // slot status
  tso_regfile_128x64 u_status (
    .write_clk     (clk_fabric),
    .write         (cpl_valid),
    .write_address (cpl_tag),
    .write_data    ({63'd0, cpl_poison}),
    .read_clk      (clk),
    .read          (status_read),
    .read_address  (status_address),
    .read_data     (status_word)
  );

  assign status_poison = status_word[0];

  // completion notices
  tso_gray_fifo #(
    .WIDTH           (7),
    .DEPTH_LOG2      (4),
    .REGISTERED_READ (1'b1),
    .ROW_GATES       (1'b0)
  ) u_notice_fifo (
    .test_mode   (test_mode),
    .write_clk   (clk_fabric),
    .write_rst_n (fabric_fifo_rst_n),
    .write_valid (completion & fabric_open),
    .write_data  (completion_tag),
    .write_full  (),
    .read_clk    (clk),
    .read_rst_n  (rst_n),
    .read_enable (1'b1),
    .read_valid  (notice_valid),
    .read_data   (notice_tag),
    .read_ready  (1'b1)
  );

endmodule
