// Behavioural model of the core PLL for simulation
`timescale 1ns/1ps

// A bench takes lock away by setting lock_lost, as a PLL that loses lock on
// its own. Lock falls at once and returns LOCK_CYCLES reference edges after
// lock_lost is cleared.
package core_pll_model_pkg;
  bit lock_lost = 1'b0;
endpackage

module core_pll (
  input  logic       ref_clk,
  input  logic       enable,
  input  logic [7:0] fb_div,
  input  logic [3:0] ref_div,
  output logic       clk_out,
  output logic       lock
);

  localparam int LOCK_CYCLES = 32;

  realtime ref_period;
  realtime last_ref_edge;
  realtime half_period;
  realtime locked_half;
  realtime first_edge;
  int      locking_cycles;
  int      output_edges;
  logic [7:0] fb_held;
  logic [3:0] ref_held;

  initial begin
    ref_period = 0.0;
    last_ref_edge = -1.0;
    locking_cycles = 0;
    fb_held = '0;
    ref_held = '0;
    lock = 1'b0;
    clk_out = 1'b0;
  end

  // reference period, measured edge to edge
  always @(posedge ref_clk) begin
    if (last_ref_edge >= 0.0) begin
      ref_period = $realtime - last_ref_edge;
    end
    last_ref_edge = $realtime;
  end

  // lock after LOCK_CYCLES reference edges with steady inputs
  always @(posedge ref_clk) begin
    if (enable !== 1'b1 || fb_div !== fb_held || ref_div !== ref_held || fb_div == 8'd0 || ref_div == 4'd0
        || core_pll_model_pkg::lock_lost) begin
      lock = 1'b0;
      locking_cycles = 0;
      fb_held = fb_div;
      ref_held = ref_div;
    end else if (locking_cycles < LOCK_CYCLES) begin
      locking_cycles = locking_cycles + 1;
      if (locking_cycles == LOCK_CYCLES && ref_period > 0.0) begin
        half_period = ref_period * ref_held / fb_held / 2.0;
        lock = 1'b1;
      end
    end
  end

  // lock lost at once when enable falls or a divider moves
  always @(enable or fb_div or ref_div) begin
    if (enable !== 1'b1 || fb_div !== fb_held || ref_div !== ref_held) begin
      lock = 1'b0;
      locking_cycles = 0;
    end
  end

  always begin
    wait (core_pll_model_pkg::lock_lost);
    lock = 1'b0;
    locking_cycles = 0;
    wait (!core_pll_model_pkg::lock_lost);
  end

  // Edges are placed from the lock time rather than from the previous edge,
  // so that rounding to 1 ps never adds up and the mean period stays exact.
  always begin
    wait (lock === 1'b1);
    first_edge = $realtime;
    locked_half = half_period;
    output_edges = 0;
    while (lock === 1'b1) begin
      output_edges = output_edges + 1;
      #(first_edge + output_edges * locked_half - $realtime);
      if (lock === 1'b1 || clk_out === 1'b1) begin
        clk_out = ~clk_out;
      end
    end
    clk_out = 1'b0;
  end

endmodule
