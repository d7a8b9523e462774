// Small synchronous FIFO in flops, head visible without a pop
module tso_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       test_mode,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           head,
  output logic                       not_empty,
  output logic                       full,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_WIDTH   = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]         entries [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;

  // pointers and occupancy
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
    end
  end

  // storage, each entry clocked only when it is written
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] stored;

    tso_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (push && (write_pointer == POINTER_WIDTH'(e))),
      .test_enable (test_mode),
      .clk_out     (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= push_data;
    end

    assign entries[e] = stored;
  end

  assign head      = entries[read_pointer];
  assign not_empty = (count != '0);
  assign full      = (count == COUNT_WIDTH'(DEPTH));

endmodule
