// Scheduler with the queue context: grant order against the weighted round-robin rules
`timescale 1ns/1ps

module port_sched_tb;

  import tso_port_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         intake_valid;
  logic         intake_ready;
  context_op_t  intake_op;
  logic [5:0]   intake_queue;
  logic [127:0] intake_beat;
  logic         intake_done;
  logic         intake_error;
  logic [3:0]   intake_code;
  logic         template_done;
  logic [5:0]   template_queue;
  logic         grant_valid;
  logic         grant_ready;
  logic [5:0]   grant_queue;
  logic         grant_done;
  logic [12:0]  grant_payload;
  logic         grant_last;
  context_t     entry;
  logic [10:0]  report_dropped;
  logic [10:0]  report_first;
  logic [15:0]  report_cookie;
  logic [63:0]  busy;
  logic         send_accepted;
  logic [5:0]   send_queue;
  logic         record_valid;
  logic         record_ready;
  segment_t     record_segment;
  logic [16:0]  record_offset;
  logic [63:0]  record_address;

  always #0.5 clk = ~clk;

  tso_qctx u_qctx (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .intake_valid     (intake_valid),
    .intake_ready     (intake_ready),
    .intake_op        (intake_op),
    .intake_queue     (intake_queue),
    .intake_beat      (intake_beat),
    .intake_done      (intake_done),
    .intake_error     (intake_error),
    .intake_code      (intake_code),
    .template_done    (template_done),
    .template_queue   (template_queue),
    .report_valid     (1'b0),
    .report_ready     (),
    .report_drop      (1'b0),
    .report_queue     (6'd0),
    .report_index     (10'd0),
    .report_done      (),
    .busy_clear       (1'b0),
    .busy_clear_queue (6'd0),
    .grant_valid      (grant_valid),
    .grant_ready      (grant_ready),
    .grant_queue      (grant_queue),
    .grant_done       (grant_done),
    .grant_payload    (grant_payload),
    .grant_last       (grant_last),
    .entry            (entry),
    .report_dropped   (report_dropped),
    .report_first     (report_first),
    .report_cookie    (report_cookie),
    .busy             (busy),
    .send_accepted    (send_accepted),
    .send_queue       (send_queue)
  );

  tso_sched u_sched (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .send_accepted  (send_accepted),
    .send_queue     (send_queue),
    .grant_valid    (grant_valid),
    .grant_queue    (grant_queue),
    .grant_ready    (grant_ready),
    .grant_done     (grant_done),
    .entry          (entry),
    .grant_payload  (grant_payload),
    .grant_last     (grant_last),
    .record_valid   (record_valid),
    .record_ready   (record_ready),
    .record_segment (record_segment),
    .record_offset  (record_offset),
    .record_address (record_address)
  );

  localparam int MSS = 100;

  int errors;
  int weight [64];
  int remaining [64];
  int granted [64];
  int pointer;
  int turns;
  int grants;
  bit first_grant;
  int late_queue;
  int late_segments;

  // one read-modify-write on the intake port of the queue context
  task automatic context_op(input context_op_t op, input int queue, input logic [127:0] beat);
    @(negedge clk);
    intake_valid = 1'b1;
    intake_op    = op;
    intake_queue = 6'(queue);
    intake_beat  = beat;
    do begin
      @(posedge clk);
    end while (!intake_ready);
    @(negedge clk);
    intake_valid = 1'b0;
    while (!intake_done) begin
      @(posedge clk);
    end
    if (intake_error) begin
      errors++;
      $display("queue %0d refused with code %0d", queue, intake_code);
    end
  endtask

  task automatic add_queue(input int queue, input int queue_weight, input int segments);
    logic [127:0] beat;
    weight[queue]    = queue_weight;
    granted[queue]   = 0;
    if (queue == late_queue) begin
      late_segments = segments;
    end else begin
      remaining[queue] = segments;
    end
    beat             = '0;
    beat[115:112]    = 4'(queue_weight);
    beat[111:104]    = 8'd54;
    context_op(OP_SETUP, queue, beat);
    @(negedge clk);
    template_done  = 1'b1;
    template_queue = 6'(queue);
    @(negedge clk);
    template_done = 1'b0;
    beat          = '0;
    beat[115:102] = 14'(MSS);
    beat[101:85]  = 17'(segments * MSS - 30);
    beat[63:0]    = 64'(queue) << 32;
    context_op(OP_SEND, queue, beat);
  endtask

  // the next queue by the rules of the specification
  function automatic int expected_queue();
    if (remaining[pointer] > 0 && turns < weight[pointer] + 1) begin
      turns++;
      return pointer;
    end
    for (int step = 1; step <= 64; step++) begin
      int queue;
      queue = (pointer + step) % 64;
      if (remaining[queue] > 0) begin
        pointer = queue;
        turns   = 1;
        return queue;
      end
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    if (record_valid && record_ready) begin
      int queue;
      int index;
      queue = record_segment.queue;
      // the model takes a queue that joins mid-run from its first grant on
      if (queue == late_queue) begin
        remaining[queue] = late_segments;
        late_queue       = -1;
        pointer          = queue;
        turns            = 1;
      end else if (first_grant) begin
        pointer     = queue;
        turns       = 1;
        first_grant = 1'b0;
      end else if (expected_queue() != queue) begin
        errors++;
        $display("grant %0d: queue %0d, expected %0d", grants, queue, pointer);
      end
      index = granted[queue];
      if (record_segment.index != 10'(index) || record_offset != 17'(index * MSS)
          || record_segment.payload != 13'((remaining[queue] == 1) ? MSS - 30 : MSS)
          || record_segment.last != (remaining[queue] == 1)
          || record_address != (64'(queue) << 32)) begin
        errors++;
        $display("grant %0d: queue %0d segment %0d has index %0d payload %0d last %b", grants, queue, index,
                 record_segment.index, record_segment.payload, record_segment.last);
      end
      granted[queue]++;
      remaining[queue]--;
      grants++;
    end
  end

  task automatic run(input int expected_grants);
    int waited;
    @(negedge clk);
    record_ready = 1'b1;
    waited       = 0;
    while (grants < expected_grants && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    repeat (50) @(posedge clk);
    if (grants != expected_grants) begin
      errors++;
      $display("%0d grants, expected %0d", grants, expected_grants);
    end
    @(negedge clk);
    record_ready = 1'b0;
  endtask

  initial begin
    errors        = 0;
    late_queue    = -1;
    grants        = 0;
    first_grant   = 1'b1;
    intake_valid  = 1'b0;
    template_done = 1'b0;
    record_ready  = 1'b0;
    for (int q = 0; q < 64; q++) begin
      remaining[q] = 0;
    end
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);

    // weights 0, 1, 3 and 15; the last queue runs out and passes the pointer at once
    add_queue(5, 0, 20);
    add_queue(6, 1, 20);
    add_queue(40, 3, 20);
    add_queue(63, 15, 3);
    run(63);

    // every queue at weight 0, two segments each: two plain rounds
    grants      = 0;
    first_grant = 1'b1;
    for (int q = 0; q < 64; q++) begin
      add_queue(q, 0, 2);
    end
    run(128);

    // a queue that becomes eligible while others run
    grants      = 0;
    first_grant = 1'b1;
    late_queue  = 15;
    add_queue(10, 2, 12);
    add_queue(20, 0, 12);
    @(negedge clk);
    record_ready = 1'b1;
    repeat (40) @(posedge clk);
    add_queue(15, 1, 12);
    run(36);

    if (errors == 0) begin
      $display("port_sched: PASS");
    end else begin
      $display("port_sched: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
