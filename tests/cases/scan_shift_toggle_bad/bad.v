// One chain of three scan flops. The middle flop's clock is ORed with a functional input, so
// it shifts only while that input is low: held low, the chain shifts whole; toggled, edges go
// missing and the pattern comes out wrong.
module scan_toggle_bad (clk,
    data_in,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input data_in;
 input scan_en;
 input test_mode;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire low;
 wire a0;
 wire a1;
 wire a2;
 wire or_clk;

 TIELOx1_ASAP7_75t_R tie (.L(low));
 SDFHx1_ASAP7_75t_R a_0 (.CLK(clk),
    .D(low),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(a0));
 OR2x2_ASAP7_75t_R clock_or (.A(clk),
    .B(data_in),
    .Y(or_clk));
 SDFHx1_ASAP7_75t_R a_1 (.CLK(or_clk),
    .D(low),
    .SE(scan_en),
    .SI(a0),
    .QN(a1));
 SDFHx1_ASAP7_75t_R a_2 (.CLK(clk),
    .D(low),
    .SE(scan_en),
    .SI(a1),
    .QN(a2));
 BUFx2_ASAP7_75t_R tail_0 (.A(a2),
    .Y(scan_out[0]));
endmodule
