// Index of the lowest set bit, found in groups of eight to keep the depth low
module tso_first_set #(
  parameter int WIDTH = 128
) (
  input  logic [WIDTH-1:0]         bits,
  output logic                     found,
  output logic [$clog2(WIDTH)-1:0] index
);

  localparam int GROUPS      = WIDTH / 8;
  localparam int GROUP_BITS  = $clog2(GROUPS);
  localparam int INDEX_BITS  = $clog2(WIDTH);

  logic [GROUPS-1:0]     group_any;
  logic [2:0]            group_low [GROUPS];
  logic [GROUP_BITS-1:0] first_group;

  // lowest bit within each group
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = (bits[8*g +: 8] != '0);
      group_low[g] = '0;
      for (int b = 7; b >= 0; b--) begin
        if (bits[8*g + b]) begin
          group_low[g] = 3'(b);
        end
      end
    end
  end

  // lowest group with a bit set
  always_comb begin
    first_group = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        first_group = GROUP_BITS'(g);
      end
    end
  end

  assign found      = (group_any != '0);
  assign index      = INDEX_BITS'({first_group, group_low[first_group]});

endmodule
