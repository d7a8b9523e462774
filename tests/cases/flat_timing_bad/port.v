// Partition of the flat timing test case: two registers between its input and its frame output
module tiny_port (clk,
    d,
    tx_valid);
 input clk;
 input d;
 output tx_valid;

 wire clk_local;
 wire first_n;
 wire second_n;

 BUFx2_ASAP7_75t_R clock_buffer (.A(clk),
    .Y(clk_local));
 DFFHQNx1_ASAP7_75t_R first (.CLK(clk_local),
    .D(d),
    .QN(first_n));
 DFFHQNx1_ASAP7_75t_R second (.CLK(clk_local),
    .D(first_n),
    .QN(second_n));
 BUFx2_ASAP7_75t_R tx_buffer (.A(second_n),
    .Y(tx_valid));
endmodule
