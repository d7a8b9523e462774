// Crossbar from the four bank pairs to the four lanes, and the lane pipeline.
// Each bank pair grants one port a cycle, and a port asks one pair at a time,
// so a lane takes at most one word a cycle. The crossbar register sits at the
// inner corner and two lane registers carry the word down to the partition.
// Returned lane credits travel back through two registers beside the lane.
module tso_xbar (
  input  logic              clk,
  input  logic              rst_n,

  // bank pair outputs and their word tags
  input  logic [3:0][127:0] pair_data,
  input  logic [3:0]        word_valid,
  input  logic [3:0][1:0]   word_port,
  input  logic [3:0]        word_poison,

  // lanes
  output logic [3:0]        lane_valid,
  output logic [3:0][127:0] lane_data,
  output logic [3:0]        lane_poison,
  output logic [3:0]        lane_last,
  input  logic [3:0]        lane_credit,
  output logic [3:0]        credit_return
);

  logic [3:0][3:0]   hit;
  logic [3:0]        cross_valid_next;
  logic [3:0][127:0] cross_data_next;
  logic [3:0]        cross_poison_next;
  logic [3:0]        cross_last_next;

  logic [3:0]        cross_valid;
  logic [3:0][127:0] cross_data;
  logic [3:0]        cross_poison;
  logic [3:0]        cross_last;

  logic [3:0]        band_valid;
  logic [3:0][127:0] band_data;
  logic [3:0]        band_poison;
  logic [3:0]        band_last;

  logic [3:0]        credit_band;

  // crossbar, one pair to each lane
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      cross_data_next[p]   = '0;
      cross_poison_next[p] = 1'b0;
      cross_last_next[p]   = 1'b0;
      for (int k = 0; k < 4; k++) begin
        hit[p][k] = word_valid[k] & (word_port[k] == 2'(p));
        cross_data_next[p]   = cross_data_next[p] | ({128{hit[p][k]}} & pair_data[k]);
        cross_poison_next[p] = cross_poison_next[p] | (hit[p][k] & word_poison[k]);
        cross_last_next[p]   = cross_last_next[p] | (hit[p][k] & (k == 3));
      end
      cross_valid_next[p] = (hit[p] != '0);
    end
  end

  // crossbar register, then two lane registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cross_valid <= '0;
      band_valid  <= '0;
      lane_valid  <= '0;
    end else begin
      cross_valid <= cross_valid_next;
      band_valid  <= cross_valid;
      lane_valid  <= band_valid;
    end
  end

  always_ff @(posedge clk) begin
    cross_data   <= cross_data_next;
    cross_poison <= cross_poison_next;
    cross_last   <= cross_last_next;
    band_data    <= cross_data;
    band_poison  <= cross_poison;
    band_last    <= cross_last;
    lane_data    <= band_data;
    lane_poison  <= band_poison;
    lane_last    <= band_last;
  end

  // credit return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_band   <= '0;
      credit_return <= '0;
    end else begin
      credit_band   <= lane_credit;
      credit_return <= credit_band;
    end
  end

endmodule
