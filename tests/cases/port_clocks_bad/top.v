// Top of the port clock test case: two copies of the partition, and mac1_clk taken through six
// more buffers than mac0_clk, so it reaches its pin late against port 1's frame registers
module tiny_top (ref_clk,
    d0,
    d1,
    tx0_valid,
    tx1_valid,
    mac0_clk,
    mac1_clk);
 input ref_clk;
 input d0;
 input d1;
 output tx0_valid;
 output tx1_valid;
 output mac0_clk;
 output mac1_clk;

 wire high;
 wire low;
 wire pll_clk;
 wire lock;
 wire enable;
 wire core_clk;
 wire port_clk;
 wire mac0_a;
 wire mac1_a;
 wire mac1_delay1;
 wire mac1_delay2;
 wire mac1_delay3;
 wire mac1_delay4;
 wire mac1_delay5;
 wire mac1_delay6;

 TIEHIx1_ASAP7_75t_R tie_high (.H(high));
 TIELOx1_ASAP7_75t_R tie_low (.L(low));
 core_pll u_pll (.ref_clk(ref_clk),
    .enable(enable),
    .fb_div({low, low, low, low, high, high, high, high}),
    .ref_div({low, low, high, low}),
    .clk_out(pll_clk),
    .lock(lock));
 DFFHQNx1_ASAP7_75t_R enable_reg (.CLK(ref_clk),
    .D(lock),
    .QN(enable));

 BUFx4_ASAP7_75t_R core_root (.A(pll_clk),
    .Y(core_clk));
 BUFx4_ASAP7_75t_R port_branch (.A(core_clk),
    .Y(port_clk));
 BUFx4_ASAP7_75t_R mac0_first (.A(core_clk),
    .Y(mac0_a));
 BUFx2_ASAP7_75t_R mac0_last (.A(mac0_a),
    .Y(mac0_clk));
 BUFx4_ASAP7_75t_R mac1_first (.A(core_clk),
    .Y(mac1_a));
 BUFx2_ASAP7_75t_R mac1_delay_buffer1 (.A(mac1_a),
    .Y(mac1_delay1));
 BUFx2_ASAP7_75t_R mac1_delay_buffer2 (.A(mac1_delay1),
    .Y(mac1_delay2));
 BUFx2_ASAP7_75t_R mac1_delay_buffer3 (.A(mac1_delay2),
    .Y(mac1_delay3));
 BUFx2_ASAP7_75t_R mac1_delay_buffer4 (.A(mac1_delay3),
    .Y(mac1_delay4));
 BUFx2_ASAP7_75t_R mac1_delay_buffer5 (.A(mac1_delay4),
    .Y(mac1_delay5));
 BUFx2_ASAP7_75t_R mac1_delay_buffer6 (.A(mac1_delay5),
    .Y(mac1_delay6));
 BUFx2_ASAP7_75t_R mac1_last (.A(mac1_delay6),
    .Y(mac1_clk));

 tiny_port u_port0 (.clk(port_clk),
    .d(d0),
    .tx_valid(tx0_valid));
 tiny_port u_port1 (.clk(port_clk),
    .d(d1),
    .tx_valid(tx1_valid));
endmodule
