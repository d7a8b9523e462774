// Two chains of three scan flops. Chain 1 is clocked through a clock gate whose test enable is tied low, so it never shifts.
module scan_bad (clk,
    enable,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input enable;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire low;
 wire head0;
 wire a0;
 wire a1;
 wire a2;
 wire gated_clk;
 wire b0;
 wire b1;
 wire b2;

 TIELOx1_ASAP7_75t_R tie (.L(low));
 BUFx2_ASAP7_75t_R head_0 (.A(scan_in[0]),
    .Y(head0));
 SDFHx1_ASAP7_75t_R a_0 (.CLK(clk),
    .D(low),
    .SE(scan_en),
    .SI(head0),
    .QN(a0));
 SDFHx1_ASAP7_75t_L a_1 (.CLK(clk),
    .D(low),
    .SE(scan_en),
    .SI(a0),
    .QN(a1));
 SDFHx1_ASAP7_75t_SL a_2 (.CLK(clk),
    .D(low),
    .SE(scan_en),
    .SI(a1),
    .QN(a2));
 INVx1_ASAP7_75t_R tail_0 (.A(a2),
    .Y(scan_out[0]));

 ICGx1_ASAP7_75t_R gate (.CLK(clk),
    .ENA(enable),
    .SE(low),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R b_0 (.CLK(gated_clk),
    .D(low),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(b0));
 SDFHx1_ASAP7_75t_R b_1 (.CLK(gated_clk),
    .D(low),
    .SE(scan_en),
    .SI(b0),
    .QN(b1));
 SDFHx1_ASAP7_75t_R b_2 (.CLK(gated_clk),
    .D(low),
    .SE(scan_en),
    .SI(b1),
    .QN(b2));
 BUFx2_ASAP7_75t_R tail_1 (.A(b2),
    .Y(scan_out[1]));
endmodule
