// Round-robin arbiter, pointer moves past the winner when the grant is taken
module tso_rr_arbiter #(
  parameter int N = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         taken,
  output logic [N-1:0] grant
);

  localparam int INDEX_BITS = (N > 1) ? $clog2(N) : 1;

  logic [INDEX_BITS-1:0] last;
  logic [N-1:0]          after_last;
  logic [N-1:0]          masked;
  logic [N-1:0]          masked_first;
  logic [N-1:0]          plain_first;
  logic [INDEX_BITS-1:0] winner;

  // requesters after the last winner first
  always_comb begin
    for (int i = 0; i < N; i++) begin
      after_last[i] = (i > int'(last));
    end
  end

  assign masked       = request & after_last;
  assign masked_first = masked & (~masked + 1'b1);
  assign plain_first  = request & (~request + 1'b1);
  assign grant        = (masked != '0) ? masked_first : plain_first;

  always_comb begin
    winner = '0;
    for (int i = 0; i < N; i++) begin
      if (grant[i]) begin
        winner = INDEX_BITS'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= INDEX_BITS'(N - 1);
    end else if (taken && (request != '0)) begin
      last <= winner;
    end
  end

endmodule
