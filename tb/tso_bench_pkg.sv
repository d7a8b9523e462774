// Shared definitions of the top-level testbench
package tso_bench_pkg;

  // stream operations
  localparam logic [7:0] OP_END         = 8'h00;
  localparam logic [7:0] OP_BEAT        = 8'h01;
  localparam logic [7:0] OP_WAIT_REPORT = 8'h02;
  localparam logic [7:0] OP_WAIT_CYCLES = 8'h03;
  localparam logic [7:0] OP_QUIET       = 8'h04;
  localparam logic [7:0] OP_SET         = 8'h05;
  localparam logic [7:0] OP_RESET       = 8'h06;
  localparam logic [7:0] OP_PLL_WRITE   = 8'h07;
  localparam logic [7:0] OP_SHARES      = 8'h08;
  localparam logic [7:0] OP_PROGRESS    = 8'h09;
  localparam logic [7:0] OP_NOT_YET     = 8'h0A;
  localparam logic [7:0] OP_HELD        = 8'h0B;
  localparam logic [7:0] OP_STALLED     = 8'h0C;
  localparam logic [7:0] OP_RATE        = 8'h0D;
  localparam logic [7:0] OP_LOCK_LOSS   = 8'h0E;
  localparam logic [7:0] OP_HOLDING     = 8'h0F;
  localparam logic [7:0] OP_IN_FRAME    = 8'h10;
  localparam logic [7:0] OP_LATENCY     = 8'h11;

  // settings
  localparam int SET_HOST_LATENCY = 1;
  localparam int SET_HOST_ORDER   = 2;
  localparam int SET_TX_READY     = 3;
  localparam int SET_RPT_READY    = 4;
  localparam int SET_RDREQ_READY  = 5;
  localparam int SET_LATE         = 6;
  localparam int SET_TEST_CLK     = 7;
  localparam int SET_WATCHDOG     = 8;
  localparam int SET_PORT_LATENCY = 9;

  // ready patterns
  localparam int READY_ALWAYS       = 0;
  localparam int READY_RANDOM       = 1;
  localparam int READY_TWO_OF_THREE = 2;
  localparam int READY_HOLD         = 3;
  localparam int READY_BURSTY       = 4;
  localparam int READY_END_HOLD     = 5;

  // report codes
  localparam logic [3:0] CODE_DONE  = 4'd0;
  localparam logic [3:0] CODE_BUSY  = 4'd1;
  localparam logic [3:0] CODE_QUEUE = 4'd5;
  localparam logic [3:0] CODE_RESET = 4'd7;

  // file sizes
  localparam int STREAM_LINES = 16384;
  localparam int FRAME_LINES  = 4096 * 9;
  localparam int REPORT_LINES = 16384;
  localparam int SEND_LINES   = 4096;
  localparam int POISON_LINES = 1024;
  localparam logic [7:0] END_EPOCH = 8'hFF;

  // command beats taken by the design, by cookie; expectations count only once their packet is in
  bit posted [65536];

  // The bench's own random numbers, so that +seed alone decides a run.
  int unsigned random_state = 32'h2545_F491;

  function automatic void random_seed(input int unsigned seed);
    random_state = seed * 32'h9E3779B9 + 32'h2545_F491;
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return (limit == 0) ? 0 : random_state % limit;
  endfunction

  // Host memory is a function of the address, as in the reference model.
  function automatic logic [7:0] host_byte(input logic [63:0] address);
    logic [31:0] folded;
    logic [31:0] mixed;
    folded = address[31:0] ^ address[63:32];
    mixed = folded * 32'h9E3779B1;
    return mixed[31:24] ^ mixed[15:8];
  endfunction

  // One step of a ready pattern; state carries the phase or the burst left.
  function automatic logic next_ready(input int mode, input int percent, inout int state);
    logic ready;
    case (mode)
      READY_RANDOM: ready = (random_below(100) < percent);
      READY_TWO_OF_THREE: begin
        ready = (state != 2);
        state = (state + 1) % 3;
      end
      READY_BURSTY: begin
        // bit 16 is the level of the current run, the low half what is left of it
        if ((state & 32'hFFFF) == 0) state = ((~state) & 32'h10000) | (1 + random_below(32));
        ready = state[16];
        state = state - 1;
      end
      default: ready = 1'b1;
    endcase
    return ready;
  endfunction

endpackage
