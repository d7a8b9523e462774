// Three of seven standard cells are SLVT (43%), over the 28% limit
module slvt_bad (clk,
    a,
    b,
    y);
 input clk;
 input a;
 input b;
 output y;

 wire a_buf;
 wire b_buf;
 wire sum;
 wire sum_n;
 wire state_n;
 wire state;

 BUFx2_ASAP7_75t_R a_buffer (.A(a),
    .Y(a_buf));
 BUFx2_ASAP7_75t_L b_buffer (.A(b),
    .Y(b_buf));
 XOR2xp5_ASAP7_75t_SL adder (.A(a_buf),
    .B(b_buf),
    .Y(sum));
 INVx1_ASAP7_75t_SL invert (.A(sum),
    .Y(sum_n));
 DFFHQNx1_ASAP7_75t_R state_reg (.CLK(clk),
    .D(sum_n),
    .QN(state_n));
 INVx2_ASAP7_75t_SL output_inverter (.A(state_n),
    .Y(state));
 BUFx2_ASAP7_75t_R output_buffer (.A(state),
    .Y(y));
endmodule
