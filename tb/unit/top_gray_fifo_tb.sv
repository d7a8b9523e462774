// Gray FIFO bench: the top's four FIFO configurations under traffic and core resets
`timescale 1ns/1ps
module top_gray_fifo_tb;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  always #0.4265 core_clk = ~core_clk;
  always #0.5 fabric_clk = ~fabric_clk;

  logic traffic = 1'b1;
  logic stall_reads = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic fabric_run = 1'b0;
  logic core_rst_n = 1'b0;

  int errors [4];
  int transfers [4];
  int full_cycles [4];
  int left [4];

  // descriptor FIFO: fabric to core, two rows, read straight from the rows
  top_gray_fifo_check #(
    .NAME ("descriptor"), .WIDTH (128), .DEPTH_LOG2 (1), .REGISTERED_READ (1'b0), .ROW_GATES (1'b1)
  ) u_descriptor (
    .write_clk (fabric_clk), .read_clk (core_clk), .traffic (traffic), .stall_reads (stall_reads),
    .write_rst_n (fabric_rst_n), .write_enable (fabric_run), .read_rst_n (core_rst_n), .read_enable (1'b1),
    .errors (errors[0]), .transfers (transfers[0]), .full_cycles (full_cycles[0]), .left (left[0])
  );

  // request FIFO: core to fabric, eight rows and a read register
  top_gray_fifo_check #(
    .NAME ("request"), .WIDTH (73), .DEPTH_LOG2 (3), .REGISTERED_READ (1'b1), .ROW_GATES (1'b1)
  ) u_request (
    .write_clk (core_clk), .read_clk (fabric_clk), .traffic (traffic), .stall_reads (stall_reads),
    .write_rst_n (core_rst_n), .write_enable (1'b1), .read_rst_n (fabric_rst_n), .read_enable (fabric_run),
    .errors (errors[1]), .transfers (transfers[1]), .full_cycles (full_cycles[1]), .left (left[1])
  );

  // report FIFO: core to fabric, four rows, read straight from the rows
  top_gray_fifo_check #(
    .NAME ("report"), .WIDTH (64), .DEPTH_LOG2 (2), .REGISTERED_READ (1'b0), .ROW_GATES (1'b1)
  ) u_report (
    .write_clk (core_clk), .read_clk (fabric_clk), .traffic (traffic), .stall_reads (stall_reads),
    .write_rst_n (core_rst_n), .write_enable (1'b1), .read_rst_n (fabric_rst_n), .read_enable (fabric_run),
    .errors (errors[2]), .transfers (transfers[2]), .full_cycles (full_cycles[2]), .left (left[2])
  );

  // notice FIFO: fabric to core, sixteen rows and a read register
  top_gray_fifo_check #(
    .NAME ("notice"), .WIDTH (7), .DEPTH_LOG2 (4), .REGISTERED_READ (1'b1), .ROW_GATES (1'b0)
  ) u_notice (
    .write_clk (fabric_clk), .read_clk (core_clk), .traffic (traffic), .stall_reads (stall_reads),
    .write_rst_n (fabric_rst_n), .write_enable (fabric_run), .read_rst_n (core_rst_n), .read_enable (1'b1),
    .errors (errors[3]), .transfers (transfers[3]), .full_cycles (full_cycles[3]), .left (left[3])
  );

  // The bench moves its controls on the falling edge, clear of the
  // registers that sample them.
  task automatic core_reset();
    @(negedge fabric_clk);
    fabric_run = 1'b0;
    repeat (2) @(negedge fabric_clk);
    core_rst_n = 1'b0;
    repeat (4) @(negedge fabric_clk);
    fabric_rst_n = 1'b0;
    repeat (12) @(negedge fabric_clk);
    core_rst_n = 1'b1;
    repeat (4) @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    fabric_run = 1'b1;
  endtask

  initial begin
    int total_errors;
    repeat (6) @(negedge fabric_clk);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    fabric_run = 1'b1;

    repeat (3000) @(posedge fabric_clk);
    stall_reads = 1'b1;
    repeat (40) @(posedge fabric_clk);
    stall_reads = 1'b0;
    repeat (2000) @(posedge fabric_clk);

    // resets in mid-traffic
    for (int i = 0; i < 20; i++) begin
      repeat ($urandom_range(50, 400)) @(posedge core_clk);
      core_reset();
    end
    repeat (2000) @(posedge fabric_clk);

    // drain
    traffic = 1'b0;
    repeat (100) @(posedge fabric_clk);

    total_errors = 0;
    for (int f = 0; f < 4; f++) begin
      total_errors += errors[f];
      if (left[f] != 0) begin
        $display("ERROR FIFO %0d left %0d words behind", f, left[f]);
        total_errors++;
      end
      if (full_cycles[f] == 0) begin
        $display("ERROR FIFO %0d never filled", f);
        total_errors++;
      end
    end
    if (total_errors == 0) begin
      $display("top_gray_fifo: PASS");
    end else begin
      $display("top_gray_fifo: FAIL, %0d errors", total_errors);
    end
    $finish;
  end

endmodule
