// Core PLL hard macro, ports only, kept as a black box by synthesis and layout
(* blackbox *)
module core_pll (
  input  logic       ref_clk,
  input  logic       enable,
  input  logic [7:0] fb_div,
  input  logic [3:0] ref_div,
  output logic       clk_out,
  output logic       lock
);

endmodule
