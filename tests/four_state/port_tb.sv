// Four-state check of the partition tso_port alone: no control output is unknown once reset has acted
`timescale 1ns/1ps

module four_state_port_tb;

  logic clk = 1'b0;
  always #0.4265 clk = ~clk;

  logic         rst_n = 1'b1;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;

  // Data buses carry no meaning while their valid is 0, so they are left
  // unknown to show that no control output depends on them.
  logic         desc_valid = 1'b0;
  logic [127:0] desc_data = 'x;
  logic         rdreq_ready = 1'b1;
  logic         lane_valid = 1'b0;
  logic [127:0] lane_data = 'x;
  logic         lane_poison = 1'bx;
  logic         lane_last = 1'bx;
  logic         rpt_ready = 1'b1;
  logic         tx_ready = 1'b1;

  logic         desc_ready;
  logic         rdreq_valid;
  logic [71:0]  rdreq_data;
  logic         lane_credit;
  logic         rpt_valid;
  logic [63:0]  rpt_data;
  logic         tx_valid;
  logic [127:0] tx_data;
  logic [4:0]   tx_bytes;
  logic         tx_start;
  logic         tx_end;
  logic         tx_error;
  logic [3:0]   scan_out;

  tso_port dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_data   (desc_data),
    .rdreq_valid (rdreq_valid),
    .rdreq_ready (rdreq_ready),
    .rdreq_data  (rdreq_data),
    .lane_valid  (lane_valid),
    .lane_data   (lane_data),
    .lane_poison (lane_poison),
    .lane_last   (lane_last),
    .lane_credit (lane_credit),
    .rpt_valid   (rpt_valid),
    .rpt_ready   (rpt_ready),
    .rpt_data    (rpt_data),
    .tx_valid    (tx_valid),
    .tx_ready    (tx_ready),
    .tx_data     (tx_data),
    .tx_bytes    (tx_bytes),
    .tx_start    (tx_start),
    .tx_end      (tx_end),
    .tx_error    (tx_error)
  );

  // The partition's reset goes through its own two-flop synchronizer, so
  // every control output is checked from the fourth clock edge in reset.
  int edges_in_reset = 0;
  int checked = 0;
  int unknowns = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) edges_in_reset = edges_in_reset + 1;
  end

  task automatic check(input string name, input logic [19:0] value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 20) $error("%0.2f ns: %s is unknown", $realtime, name);
    end
  endtask

  initial begin
    #0.05;
    forever begin
      if (edges_in_reset >= 4) begin
        checked++;
        check("desc_ready", desc_ready);
        check("rdreq_valid", rdreq_valid);
        check("lane_credit", lane_credit);
        check("rpt_valid", rpt_valid);
        check("tx_valid", tx_valid);
        check("tx_start", tx_start);
        check("tx_end", tx_end);
        check("tx_error", tx_error);
        check("scan_out", scan_out);
      end
      #0.1;
    end
  end

  // Reset for 16 ns, as long as the top's shortest reset input, then idle.
  initial begin
    #0.1;
    rst_n = 1'b0;
    #16.0;
    rst_n = 1'b1;
    repeat (500) @(posedge clk);

    $display("four_state: samples %0d, unknown %0d", checked, unknowns);
    if (checked == 0) begin
      $error("no output was checked");
    end else if (desc_ready !== 1'b1) begin
      $error("desc_ready is %b after 500 cycles out of reset", desc_ready);
    end else if (unknowns == 0) begin
      $display("four_state tso_port: PASS");
    end
    $finish;
  end

endmodule
