// Adds the eight 16-bit big-endian words of a 128-bit word to a carry-save pair
module tso_sum_words #(
  parameter int WIDTH = 22
) (
  input  logic [127:0]     data,
  input  logic [WIDTH-1:0] in_sum,
  input  logic [WIDTH-1:0] in_carry,
  output logic [WIDTH-1:0] out_sum,
  output logic [WIDTH-1:0] out_carry
);

  logic [WIDTH-1:0] term [10];
  logic [WIDTH-1:0] level1 [6];
  logic [WIDTH-1:0] level2 [4];
  logic [WIDTH-1:0] level3 [2];
  logic [WIDTH-1:0] level4 [2];

  // byte 2j is the high byte of word j
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      term[j] = WIDTH'({data[16*j +: 8], data[16*j+8 +: 8]});
    end
    term[8] = in_sum;
    term[9] = in_carry;
  end

  // ten terms to seven
  tso_csa #(.WIDTH(WIDTH)) u_level1a (.a(term[0]), .b(term[1]), .c(term[2]), .sum(level1[0]), .carry(level1[1]));
  tso_csa #(.WIDTH(WIDTH)) u_level1b (.a(term[3]), .b(term[4]), .c(term[5]), .sum(level1[2]), .carry(level1[3]));
  tso_csa #(.WIDTH(WIDTH)) u_level1c (.a(term[6]), .b(term[7]), .c(term[8]), .sum(level1[4]), .carry(level1[5]));

  // seven to five
  tso_csa #(.WIDTH(WIDTH)) u_level2a (.a(level1[0]), .b(level1[1]), .c(level1[2]), .sum(level2[0]), .carry(level2[1]));
  tso_csa #(.WIDTH(WIDTH)) u_level2b (.a(level1[3]), .b(level1[4]), .c(level1[5]), .sum(level2[2]), .carry(level2[3]));

  // five to four
  tso_csa #(.WIDTH(WIDTH)) u_level3 (.a(level2[0]), .b(level2[1]), .c(level2[2]), .sum(level3[0]), .carry(level3[1]));

  // four to three, then two
  tso_csa #(.WIDTH(WIDTH)) u_level4 (.a(level3[0]), .b(level3[1]), .c(level2[3]), .sum(level4[0]), .carry(level4[1]));
  tso_csa #(.WIDTH(WIDTH)) u_level5 (.a(level4[0]), .b(level4[1]), .c(term[9]), .sum(out_sum), .carry(out_carry));

endmodule
