// Reset synchronizer: asserted at once, released two clock edges later
module tso_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  // In shift the reset is held inactive so that every register scans.
  logic rst_async_n;
  logic stage1;
  logic stage2;

  assign rst_async_n = rst_in_n | test_mode;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_out_n = stage2 | test_mode;

endmodule
