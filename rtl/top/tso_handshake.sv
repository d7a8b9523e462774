// Request/acknowledge handshake that fetches one word from another clock domain.
// The requesting side raises request and, once the acknowledge has crossed
// back, takes the answering side's held word, which is captured when the
// request arrives and stays still until the request falls.
module tso_handshake #(
  parameter int WIDTH = 8
) (
  input  logic             request_clk,
  input  logic             request_rst_n,
  input  logic             fetch,
  output logic             done,
  output logic [WIDTH-1:0] fetched_data,

  input  logic             answer_clk,
  input  logic             answer_rst_n,
  input  logic [WIDTH-1:0] answer_data
);

  logic             request;
  logic             acknowledge;
  logic             request_synced;
  logic             acknowledge_synced;
  logic [WIDTH-1:0] held_data;

  // requesting side
  always_ff @(posedge request_clk) begin
    if (!request_rst_n) begin
      request <= 1'b0;
      done    <= 1'b0;
    end else begin
      done <= 1'b0;
      if (!request && !acknowledge_synced && fetch && !done) begin
        request <= 1'b1;
      end else if (request && acknowledge_synced) begin
        request <= 1'b0;
        done    <= 1'b1;
      end
    end
  end

  always_ff @(posedge request_clk) begin
    if (request && acknowledge_synced) begin
      fetched_data <= held_data;
    end
  end

  tso_sync u_acknowledge_sync (
    .clk      (request_clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_synced)
  );

  // answering side
  always_ff @(posedge answer_clk) begin
    if (!answer_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_synced;
    end
  end

  always_ff @(posedge answer_clk) begin
    if (request_synced && !acknowledge) begin
      held_data <= answer_data;
    end
  end

  tso_sync u_request_sync (
    .clk      (answer_clk),
    .async_in (request),
    .sync_out (request_synced)
  );

endmodule
