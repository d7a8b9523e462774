// A partition whose frame valid is a register without reset, which four_state must refuse
module tso_port #(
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

  logic ready;
  logic pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= 1'b1;
    end
  end

  // the fault: no reset, and it only holds its value
  always_ff @(posedge clk) begin
    pending <= pending & tx_ready;
  end

  assign desc_ready = ready;
  assign rdreq_valid = 1'b0;
  assign rdreq_data = '0;
  assign lane_credit = 1'b0;
  assign rpt_valid = 1'b0;
  assign rpt_data = '0;
  assign tx_valid = pending;
  assign tx_data = '0;
  assign tx_bytes = '0;
  assign tx_start = 1'b0;
  assign tx_end = 1'b0;
  assign tx_error = 1'b0;
  assign scan_out = '0;

endmodule
