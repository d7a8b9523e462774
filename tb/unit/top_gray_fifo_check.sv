// One Gray FIFO under random traffic with a scoreboard, for the Gray FIFO bench
`timescale 1ns/1ps
module top_gray_fifo_check #(
  parameter string NAME            = "fifo",
  parameter int    WIDTH           = 16,
  parameter int    DEPTH_LOG2      = 2,
  parameter bit    REGISTERED_READ = 1'b1,
  parameter bit    ROW_GATES       = 1'b0
) (
  input  logic write_clk,
  input  logic read_clk,
  input  logic traffic,
  input  logic stall_reads,
  input  logic write_rst_n,
  input  logic write_enable,
  input  logic read_rst_n,
  input  logic read_enable,
  output int   errors,
  output int   transfers,
  output int   full_cycles,
  output int   left
);

  localparam int HOLD = (1 << DEPTH_LOG2) + (REGISTERED_READ ? 1 : 0);

  logic             write_valid;
  logic [WIDTH-1:0] write_data;
  logic             write_full;
  logic             read_valid;
  logic [WIDTH-1:0] read_data;
  logic             read_ready;

  tso_gray_fifo #(
    .WIDTH           (WIDTH),
    .DEPTH_LOG2      (DEPTH_LOG2),
    .REGISTERED_READ (REGISTERED_READ),
    .ROW_GATES       (ROW_GATES)
  ) dut (
    .test_mode   (1'b0),
    .write_clk   (write_clk),
    .write_rst_n (write_rst_n),
    .write_valid (write_valid & write_enable),
    .write_data  (write_data),
    .write_full  (write_full),
    .read_clk    (read_clk),
    .read_rst_n  (read_rst_n),
    .read_enable (read_enable),
    .read_valid  (read_valid),
    .read_data   (read_data),
    .read_ready  (read_ready)
  );

  logic [WIDTH-1:0] expected [$];
  int deepest = 0;

  initial begin
    errors = 0;
    transfers = 0;
    full_cycles = 0;
    write_valid = 1'b0;
    write_data = '0;
    read_ready = 1'b0;
  end

  assign left = expected.size();

  // Words in flight are lost once both halves are in reset, as in a core reset.
  always @(negedge read_rst_n or negedge write_rst_n) begin
    if (!read_rst_n && !write_rst_n) begin
      expected.delete();
    end
  end

  always @(posedge write_clk) begin
    if (write_rst_n && write_enable && write_valid && !write_full) begin
      expected.push_back(write_data);
    end
    if (write_rst_n && write_full) full_cycles++;
    write_valid <= traffic && ($urandom_range(0, 3) != 0);
    write_data  <= WIDTH'($urandom);
  end

  always @(posedge read_clk) begin
    if (read_rst_n && read_enable && read_valid && read_ready) begin
      if (expected.size() == 0) begin
        $display("ERROR %s: word %h read from an empty FIFO", NAME, read_data);
        errors++;
      end else begin
        if (read_data !== expected[0]) begin
          $display("%t ERROR %s: read %h, expected %h", $realtime, NAME, read_data, expected[0]);
          errors++;
        end
        void'(expected.pop_front());
      end
      transfers++;
    end
    if (expected.size() > HOLD) begin
      $display("ERROR %s holds %0d words, more than %0d", NAME, expected.size(), HOLD);
      errors++;
    end
    if (expected.size() > deepest) deepest = expected.size();
    read_ready <= !stall_reads && ($urandom_range(0, 4) != 0);
  end

  final begin
    $display("%s: %0d words, full %0d cycles, deepest %0d of %0d", NAME, transfers, full_cycles, deepest, HOLD);
  end

endmodule
