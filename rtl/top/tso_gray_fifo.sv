// Two-clock FIFO with Gray-coded pointers, each half with its own synchronous
// reset. An entry is read only after its write pointer has passed the
// two-flop synchronizer, so the path out of the storage is a bounded
// crossing. read_enable low stops the read side at once and drops a word in
// the read register. REGISTERED_READ adds that read register, and ROW_GATES
// loads the rows and the read register through clock gates instead of hold
// multiplexers.
module tso_gray_fifo #(
  parameter int WIDTH           = 8,
  parameter int DEPTH_LOG2      = 2,
  parameter bit REGISTERED_READ = 1'b1,
  parameter bit ROW_GATES       = 1'b0
) (
  input  logic             test_mode,

  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,

  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_enable,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_ready
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int A     = DEPTH_LOG2;

  // a full FIFO's pointers differ in the top two Gray bits alone
  localparam logic [A:0] FULL_DIFFERENCE = {2'b11, {(A-1){1'b0}}};

  logic [DEPTH-1:0][WIDTH-1:0] storage;

  logic [A:0] write_binary;
  logic [A:0] write_binary_next;
  logic [A:0] write_gray;
  logic [A:0] write_gray_next;
  logic [A:0] write_gray_synced;
  logic       push;

  logic [A:0] read_binary;
  logic [A:0] read_binary_next;
  logic [A:0] read_gray;
  logic [A:0] read_gray_next;
  logic [A:0] read_gray_synced;
  logic       fifo_empty;
  logic       pop;

  // write half
  assign push              = write_valid & ~write_full;
  assign write_binary_next = write_binary + (A+1)'(push);
  assign write_gray_next   = (write_binary_next >> 1) ^ write_binary_next;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray   <= '0;
      write_full   <= 1'b0;
    end else begin
      write_binary <= write_binary_next;
      write_gray   <= write_gray_next;
      write_full   <= ((write_gray_next ^ read_gray_synced) == FULL_DIFFERENCE);
    end
  end

  // storage
  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    logic             row_write;
    logic [WIDTH-1:0] row_data;

    assign row_write    = push & (write_binary[A-1:0] == A'(row));
    assign storage[row] = row_data;

    if (ROW_GATES) begin : g_gated
      tso_load_register #(
        .WIDTH (WIDTH)
      ) u_row (
        .clk       (write_clk),
        .test_mode (test_mode),
        .load      (row_write),
        .d         (write_data),
        .q         (row_data)
      );
    end else begin : g_enabled
      always_ff @(posedge write_clk) begin
        if (row_write) begin
          row_data <= write_data;
        end
      end
    end
  end

  tso_sync #(
    .WIDTH (A + 1)
  ) u_read_pointer_sync (
    .clk      (write_clk),
    .async_in (read_gray),
    .sync_out (read_gray_synced)
  );

  // read half
  assign fifo_empty       = (read_gray == write_gray_synced);
  assign read_binary_next = read_binary + (A+1)'(pop);
  assign read_gray_next   = (read_binary_next >> 1) ^ read_binary_next;

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else begin
      read_binary <= read_binary_next;
      read_gray   <= read_gray_next;
    end
  end

  if (REGISTERED_READ) begin : g_registered_read
    assign pop = read_enable & ~fifo_empty & (~read_valid | read_ready);

    always_ff @(posedge read_clk) begin
      if (!read_rst_n || !read_enable) begin
        read_valid <= 1'b0;
      end else if (pop) begin
        read_valid <= 1'b1;
      end else if (read_ready) begin
        read_valid <= 1'b0;
      end
    end

    if (ROW_GATES) begin : g_gated
      tso_load_register #(
        .WIDTH (WIDTH)
      ) u_read_data (
        .clk       (read_clk),
        .test_mode (test_mode),
        .load      (pop),
        .d         (storage[read_binary[A-1:0]]),
        .q         (read_data)
      );
    end else begin : g_enabled
      always_ff @(posedge read_clk) begin
        if (pop) begin
          read_data <= storage[read_binary[A-1:0]];
        end
      end
    end
  end else begin : g_direct_read
    assign read_valid = read_enable & ~fifo_empty;
    assign read_data  = storage[read_binary[A-1:0]];
    assign pop        = read_valid & read_ready;
  end

  tso_sync #(
    .WIDTH (A + 1)
  ) u_write_pointer_sync (
    .clk      (read_clk),
    .async_in (write_gray),
    .sync_out (write_gray_synced)
  );

endmodule
