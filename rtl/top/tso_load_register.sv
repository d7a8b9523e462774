// Data register that loads through a clock gate, for wide registers that hold between loads
module tso_load_register #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             test_mode,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  tso_clock_gate u_gate (
    .clk_in      (clk),
    .enable      (load),
    .test_enable (test_mode),
    .clk_out     (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    q <= d;
  end

endmodule
