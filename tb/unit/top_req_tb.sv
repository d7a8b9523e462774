// Tag allocation bench: tag caps, reserved tags, unique tags, list order and request order
`timescale 1ns/1ps
module top_req_tb;

  logic clk = 1'b0;
  logic clk_fabric = 1'b0;
  always #0.4265 clk = ~clk;
  always #0.5 clk_fabric = ~clk_fabric;

  logic             rst_n;
  logic             fabric_reset_n;
  logic             fabric_open;
  logic [3:0]       run_valid;
  logic [3:0]       run_ready;
  logic [3:0][71:0] run_data;
  logic [3:0]       list_valid;
  logic [3:0][6:0]  list_tag;
  logic [3:0]       list_pop;
  logic [3:0]       free_valid;
  logic [3:0][6:0]  free_tag;
  logic             rdreq_valid;
  logic             rdreq_ready;
  logic [95:0]      rdreq_data;
  logic             completion;
  logic             outstanding_zero;

  tso_req dut (
    .test_mode        (1'b0),
    .clk              (clk),
    .rst_n            (rst_n),
    .run_valid        (run_valid),
    .run_ready        (run_ready),
    .run_data         (run_data),
    .list_valid       (list_valid),
    .list_tag         (list_tag),
    .list_pop         (list_pop),
    .free_valid       (free_valid),
    .free_tag         (free_tag),
    .clk_fabric       (clk_fabric),
    .fabric_reset_n   (fabric_reset_n),
    .fabric_open       (fabric_open),
    .fabric_fifo_rst_n (fabric_open),
    .rdreq_valid      (rdreq_valid),
    .rdreq_ready      (rdreq_ready),
    .rdreq_data       (rdreq_data),
    .completion       (completion),
    .outstanding_zero (outstanding_zero)
  );

  int errors = 0;
  int checks = 0;

  // runs offered by each port
  typedef struct {
    logic [57:0] block;
    int          count;
    logic [5:0]  queue;
  } run_t;

  run_t        runs [4][$];
  int          blocks_waiting [4];
  int          accepted_blocks [4];
  int          allocated_blocks [4];
  int          held [4];
  int          max_held [4];
  logic [6:0]  allocated [4][$];
  logic [6:0]  reading [4][$];
  int          read_delay [4];
  bit          allow_pop [4];
  bit          allow_free [4];
  bit          in_use [128];
  int          allocations = 0;
  int          cap_checks = 0;
  int          reserve_checks = 0;

  // expected requests per port, in run order
  logic [57:0] expected_block [4][$];
  logic [5:0]  expected_queue [4][$];
  logic [1:0]  expected_port [$];
  logic [6:0]  expected_tag [$];

  // fabric side
  int          issued = 0;
  int          completed = 0;
  logic [6:0]  pending_completion [$];
  bit          host_ready = 1'b1;

  // offer runs
  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (run_valid[p] && run_ready[p]) begin
        accepted_blocks[p] <= accepted_blocks[p] + runs[p][0].count;
        void'(runs[p].pop_front());
      end
    end
    for (int p = 0; p < 4; p++) begin
      run_valid[p] <= 1'b0;
      if (runs[p].size() != 0 && !(run_valid[p] && run_ready[p] && runs[p].size() == 0)) begin
        run_valid[p] <= 1'b1;
        run_data[p]  <= {runs[p][0].queue, 8'(runs[p][0].count), runs[p][0].block};
      end
    end
  end

  // allocations, checked against the caps
  always @(posedge clk) begin
    if (rst_n && dut.allocate) begin
      automatic int p = dut.allocate_port;
      automatic logic [6:0] tag = dut.candidate;
      allocations++;
      if (in_use[tag]) begin
        $display("ERROR tag %0d given to port %0d while in use", tag, p);
        errors++;
      end
      in_use[tag] = 1'b1;
      if (held[p] >= 56) begin
        cap_checks++;
        for (int q = 0; q < 4; q++) begin
          if (q != p && (held[q] != 0 || accepted_blocks[q] != allocated_blocks[q])) begin
            $display("ERROR port %0d given tag %0d at %0d held while port %0d holds %0d and waits for %0d",
                     p, tag, held[p], q, held[q], accepted_blocks[q] - allocated_blocks[q]);
            errors++;
          end
        end
      end
      if (held[p] >= 104) begin
        $display("ERROR port %0d holds more than 104 tags", p);
        errors++;
      end
      if (held[p] >= 8) begin
        automatic int charged = held[p] + 1;
        reserve_checks++;
        for (int q = 0; q < 4; q++) begin
          if (q != p) charged += (held[q] > 8) ? held[q] : 8;
        end
        if (charged > 128) begin
          $display("ERROR port %0d given tag %0d at %0d held, which leaves another port fewer than 8 (%0d %0d %0d %0d)",
                   p, tag, held[p], held[0], held[1], held[2], held[3]);
          errors++;
        end
      end
      held[p]++;
      if (held[p] > max_held[p]) max_held[p] = held[p];
      blocks_waiting[p]--;
      allocated_blocks[p]++;
      allocated[p].push_back(tag);
      expected_port.push_back(2'(p));
      expected_tag.push_back(tag);
    end
  end

  // read arbiter stand-in: pop each list, never in two cycles running as the
  // read arbiter, and free after a few cycles
  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (free_valid[p]) begin
        in_use[free_tag[p]] = 1'b0;
        held[p]--;
      end
      if (list_pop[p]) begin
        if (!list_valid[p]) begin
          $display("ERROR port %0d list popped while empty", p);
          errors++;
        end else if (allocated[p].size() == 0) begin
          $display("ERROR port %0d list gives tag %0d never allocated", p, list_tag[p]);
          errors++;
        end else begin
          if (list_tag[p] !== allocated[p][0]) begin
            $display("ERROR port %0d list gives tag %0d, allocated %0d next", p, list_tag[p], allocated[p][0]);
            errors++;
          end
          void'(allocated[p].pop_front());
          reading[p].push_back(list_tag[p]);
        end
      end
    end
    for (int p = 0; p < 4; p++) begin
      list_pop[p]   <= 1'b0;
      free_valid[p] <= 1'b0;
      if (rst_n && allow_pop[p] && $urandom_range(0, 3) != 0) begin
        list_pop[p] <= list_valid[p] && !list_pop[p];
      end
      if (read_delay[p] > 0) begin
        read_delay[p]--;
      end else if (allow_free[p] && reading[p].size() != 0 && !free_valid[p]) begin
        free_valid[p] <= 1'b1;
        free_tag[p]   <= reading[p].pop_front();
        read_delay[p] = $urandom_range(3, 8);
      end
    end
  end

  // host: take requests, complete them later
  always @(posedge clk_fabric) begin
    completion <= 1'b0;
    if (rdreq_valid && rdreq_ready) begin
      automatic logic [57:0] block = rdreq_data[57:0];
      automatic logic [6:0]  tag   = rdreq_data[64:58];
      automatic logic [1:0]  port  = rdreq_data[66:65];
      automatic logic [5:0]  queue = rdreq_data[72:67];
      issued++;
      checks++;
      if (rdreq_data[95:73] != '0) begin
        $display("ERROR reserved request bits set: %h", rdreq_data);
        errors++;
      end
      if (expected_port.size() == 0) begin
        $display("ERROR request with no allocation behind it");
        errors++;
      end else begin
        if (port !== expected_port[0] || tag !== expected_tag[0]) begin
          $display("ERROR request port %0d tag %0d, expected port %0d tag %0d", port, tag, expected_port[0], expected_tag[0]);
          errors++;
        end
        void'(expected_port.pop_front());
        void'(expected_tag.pop_front());
        if (expected_block[port].size() == 0 || block !== expected_block[port][0] || queue !== expected_queue[port][0]) begin
          $display("ERROR port %0d request block %h queue %0d out of run order", port, block, queue);
          errors++;
        end else begin
          void'(expected_block[port].pop_front());
          void'(expected_queue[port].pop_front());
        end
      end
      pending_completion.push_back(tag);
    end
    rdreq_ready <= host_ready && ($urandom_range(0, 4) != 0);
    if (pending_completion.size() > 4 || (pending_completion.size() != 0 && $urandom_range(0, 3) == 0)) begin
      void'(pending_completion.pop_front());
      completion <= 1'b1;
      completed++;
    end
  end

  task automatic add_run(int p, logic [57:0] block, int count, logic [5:0] queue);
    run_t run;
    run.block = block;
    run.count = count;
    run.queue = queue;
    runs[p].push_back(run);
    blocks_waiting[p] += count;
    for (int i = 0; i < count; i++) begin
      expected_block[p].push_back(block + 58'(i));
      expected_queue[p].push_back(queue);
    end
  endtask

  task automatic check(bit condition, string message);
    checks++;
    if (!condition) begin
      $display("ERROR %s", message);
      errors++;
    end
  endtask

  initial begin
    run_valid      = '0;
    run_data       = '0;
    list_pop       = '0;
    free_valid     = '0;
    free_tag       = '0;
    rdreq_ready    = 1'b0;
    completion     = 1'b0;
    rst_n          = 1'b0;
    fabric_reset_n = 1'b0;
    fabric_open    = 1'b0;
    for (int p = 0; p < 4; p++) begin
      blocks_waiting[p] = 0;
      accepted_blocks[p] = 0;
      allocated_blocks[p] = 0;
      held[p] = 0;
      max_held[p] = 0;
      read_delay[p] = 0;
      allow_pop[p] = 1'b0;
      allow_free[p] = 1'b0;
    end
    for (int i = 0; i < 128; i++) in_use[i] = 1'b0;
    repeat (8) @(posedge clk_fabric);
    fabric_reset_n = 1'b1;
    rst_n = 1'b1;
    repeat (4) @(posedge clk_fabric);
    fabric_open = 1'b1;

    // a port alone takes every tag
    add_run(0, 58'h100, 200, 6'd5);
    repeat (600) @(posedge clk);
    check(held[0] == 104, $sformatf("port 0 alone holds %0d tags, not 104", held[0]));
    check(blocks_waiting[0] == 96, $sformatf("port 0 alone has %0d blocks waiting, not 96", blocks_waiting[0]));

    // port 1 arrives: it gets its own 8 at once, the other 16 free tags
    // stay with ports 2 and 3, then it gets those port 0 frees, and port 0
    // waits until it is under 56
    repeat (10) @(posedge clk);
    add_run(1, 58'h2000, 40, 6'd9);
    repeat (40) @(posedge clk);
    check(held[1] == 8, $sformatf("port 1 got %0d tags beside port 0's 104, not 8", held[1]));
    allow_pop[0] = 1'b1;
    allow_free[0] = 1'b1;
    repeat (300) @(posedge clk);
    check(held[1] == 40 || blocks_waiting[1] == 0, $sformatf("port 1 got %0d of its 40 blocks", 40 - blocks_waiting[1]));
    allow_pop[1] = 1'b1;
    allow_free[1] = 1'b1;
    repeat (1500) @(posedge clk);
    check(blocks_waiting[0] == 0 && blocks_waiting[1] == 0, "runs of ports 0 and 1 not finished");
    check(held[0] == 0 && held[1] == 0, "tags of ports 0 and 1 not returned");

    // Port 0 holds 104 tags and frees none. Ports 1 to 3 start in one cycle
    // and get 8 each, and port 1, read at once, keeps its 8 to itself.
    allow_pop[0] = 1'b0;
    allow_free[0] = 1'b0;
    allow_pop[1] = 1'b0;
    allow_free[1] = 1'b0;
    add_run(0, 58'h4000, 200, 6'd3);
    repeat (600) @(posedge clk);
    check(held[0] == 104, $sformatf("port 0 alone holds %0d tags, not 104", held[0]));
    add_run(1, 58'h5000, 120, 6'd4);
    add_run(2, 58'h6000, 120, 6'd5);
    add_run(3, 58'h7000, 120, 6'd6);
    repeat (100) @(posedge clk);
    check(held[1] == 8 && held[2] == 8 && held[3] == 8,
          $sformatf("ports 1 to 3 started together beside 104 hold %0d %0d %0d, not 8 each", held[1], held[2], held[3]));
    allow_pop[1] = 1'b1;
    allow_free[1] = 1'b1;
    repeat (2000) @(posedge clk);
    check(blocks_waiting[1] == 0, $sformatf("port 1 has %0d of its 120 blocks waiting beside three stalled ports",
                                            blocks_waiting[1]));
    check(held[0] == 104 && held[2] == 8 && held[3] == 8,
          $sformatf("stalled ports hold %0d %0d %0d, not 104, 8 and 8", held[0], held[2], held[3]));
    for (int p = 0; p < 4; p++) begin
      allow_pop[p] = 1'b1;
      allow_free[p] = 1'b1;
    end
    repeat (4000) @(posedge clk);
    check(blocks_waiting[0] + blocks_waiting[1] + blocks_waiting[2] + blocks_waiting[3] == 0,
          "runs beside the stalled ports not finished");
    check(held[0] + held[1] + held[2] + held[3] == 0, "tags beside the stalled ports not returned");

    // Four ports above their 8 free a tag each in one cycle, several times
    // over, and port 0 alone must still reach 104 afterwards.
    for (int p = 0; p < 4; p++) begin
      allow_free[p] = 1'b0;
      add_run(p, 58'(64'h8000 + 64'h1000 * p), 64, 6'(p));
    end
    for (int round = 0; round < 6; round++) begin
      repeat (200) @(posedge clk);
      check(held[0] > 8 && held[1] > 8 && held[2] > 8 && held[3] > 8,
            $sformatf("ports hold %0d %0d %0d %0d before freeing together", held[0], held[1], held[2], held[3]));
      for (int p = 0; p < 4; p++) begin
        read_delay[p] = 0;
        allow_free[p] = 1'b1;
      end
      @(posedge clk);
      @(posedge clk);
      for (int p = 0; p < 4; p++) allow_free[p] = 1'b0;
    end
    for (int p = 0; p < 4; p++) allow_free[p] = 1'b1;
    repeat (2000) @(posedge clk);
    check(held[0] + held[1] + held[2] + held[3] == 0, "tags after the joint frees not returned");
    allow_pop[0] = 1'b0;
    allow_free[0] = 1'b0;
    add_run(0, 58'h9000, 120, 6'd7);
    repeat (600) @(posedge clk);
    check(held[0] == 104, $sformatf("port 0 alone holds %0d tags after the joint frees, not 104", held[0]));
    allow_pop[0] = 1'b1;
    allow_free[0] = 1'b1;
    repeat (1000) @(posedge clk);

    // four ports, random traffic, slow reads on port 2
    for (int p = 0; p < 4; p++) begin
      allow_pop[p] = 1'b1;
      allow_free[p] = (p != 2);
    end
    for (int r = 0; r < 40; r++) begin
      for (int p = 0; p < 4; p++) begin
        add_run(p, 58'(64'h1000_0000 * (p + 1) + 64'(r) * 300), $urandom_range(1, 255), 6'($urandom_range(0, 63)));
      end
    end
    repeat (3000) @(posedge clk);
    check(max_held[2] <= 56, $sformatf("port 2 reached %0d tags with others busy", max_held[2]));
    check(held[2] == 56, $sformatf("port 2 held %0d tags, not its cap of 56", held[2]));
    allow_free[2] = 1'b1;
    repeat (60000) @(posedge clk);
    check(blocks_waiting[0] + blocks_waiting[1] + blocks_waiting[2] + blocks_waiting[3] == 0, "runs left unfinished");

    // drain the host
    repeat (200) @(posedge clk_fabric);
    check(issued == allocations, $sformatf("%0d allocations, %0d requests", allocations, issued));
    check(completed == issued, $sformatf("%0d requests, %0d completions", issued, completed));
    check(outstanding_zero == 1'b1, "outstanding count not zero after the drain");

    $display("allocations %0d, requests %0d, allocations above 56 %0d, above 8 %0d, most tags held %0d %0d %0d %0d",
             allocations, issued, cap_checks, reserve_checks, max_held[0], max_held[1], max_held[2], max_held[3]);
    if (errors == 0) begin
      $display("top_req: PASS, %0d checks", checks);
    end else begin
      $display("top_req: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
