// Read path bench: lane data, bank-pair arbitration, read pipeline length and lane occupancy
`timescale 1ns/1ps
module top_read_tb;

  logic clk = 1'b0;
  logic clk_fabric = 1'b0;
  always #0.4265 clk = ~clk;
  always #0.5 clk_fabric = ~clk_fabric;

  logic              rst_n;
  logic              fabric_reset_n;
  logic              fabric_open;

  logic [3:0]        run_valid;
  logic [3:0]        run_ready;
  logic [3:0][71:0]  run_data;
  logic [3:0]        list_valid;
  logic [3:0][6:0]   list_tag;
  logic [3:0]        list_pop;
  logic [3:0]        free_valid;
  logic [3:0][6:0]   free_tag;
  logic              rdreq_valid;
  logic              rdreq_ready;
  logic [95:0]       rdreq_data;
  logic              completion;
  logic              outstanding_zero;
  logic              cpl_valid;
  logic [6:0]        cpl_tag;
  logic [511:0]      cpl_data;
  logic              cpl_poison;
  logic              notice_valid;
  logic [6:0]        notice_tag;
  logic              status_read;
  logic [6:0]        status_address;
  logic              status_poison;
  logic [3:0]        pair_read;
  logic [3:0][6:0]   pair_address;
  logic [3:0][127:0] pair_data;
  logic [3:0]        word_valid;
  logic [3:0][1:0]   word_port;
  logic [3:0]        word_poison;
  logic [3:0]        credit_return;
  logic [3:0]        lane_valid;
  logic [3:0][127:0] lane_data;
  logic [3:0]        lane_poison;
  logic [3:0]        lane_last;
  logic [3:0]        lane_credit;

  tso_req u_req (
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

  tso_rob u_rob (
    .test_mode      (1'b0),
    .clk_fabric     (clk_fabric),
    .fabric_reset_n (fabric_reset_n),
    .fabric_open       (fabric_open),
    .fabric_fifo_rst_n (fabric_open),
    .cpl_valid      (cpl_valid),
    .cpl_tag        (cpl_tag),
    .cpl_data       (cpl_data),
    .cpl_poison     (cpl_poison),
    .completion     (completion),
    .clk            (clk),
    .rst_n          (rst_n),
    .notice_valid   (notice_valid),
    .notice_tag     (notice_tag),
    .status_read    (status_read),
    .status_address (status_address),
    .status_poison  (status_poison),
    .pair_read      (pair_read),
    .pair_address   (pair_address),
    .pair_data      (pair_data)
  );

  tso_rdarb u_rdarb (
    .clk            (clk),
    .rst_n          (rst_n),
    .list_valid     (list_valid),
    .list_tag       (list_tag),
    .list_pop       (list_pop),
    .notice_valid   (notice_valid),
    .notice_tag     (notice_tag),
    .status_read    (status_read),
    .status_address (status_address),
    .status_poison  (status_poison),
    .pair_read      (pair_read),
    .pair_address   (pair_address),
    .word_valid     (word_valid),
    .word_port      (word_port),
    .word_poison    (word_poison),
    .credit_return  (credit_return),
    .free_valid     (free_valid),
    .free_tag       (free_tag)
  );

  tso_xbar u_xbar (
    .clk           (clk),
    .rst_n         (rst_n),
    .pair_data     (pair_data),
    .word_valid    (word_valid),
    .word_port     (word_port),
    .word_poison   (word_poison),
    .lane_valid    (lane_valid),
    .lane_data     (lane_data),
    .lane_poison   (lane_poison),
    .lane_last     (lane_last),
    .lane_credit   (lane_credit),
    .credit_return (credit_return)
  );

  int errors = 0;
  int checks = 0;

  function automatic logic [127:0] pattern(logic [57:0] block, int word);
    return {block, 6'(word), ~{6'd0, block}};
  endfunction

  function automatic bit poisoned(logic [57:0] block);
    return (block % 58'd37) == 58'd5;
  endfunction

  // core cycle count
  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // partitions: runs, expected words, input FIFO and credits
  typedef struct {
    logic [57:0] block;
    int          count;
  } run_t;

  run_t        runs [4][$];
  logic [57:0] expected_block [4][$];
  int          expected_word [4];
  int          fifo_level [4];
  int          in_flight [4];
  int          pop_chance [4];
  int          words_received [4];
  longint      first_word_cycle [4];
  longint      last_word_cycle [4];
  longint      grant_cycle [4][$];

  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (run_valid[p] && run_ready[p]) begin
        void'(runs[p].pop_front());
      end
      run_valid[p] <= (runs[p].size() != 0) && !(run_valid[p] && run_ready[p] && runs[p].size() == 0);
      if (runs[p].size() != 0) begin
        run_data[p] <= {6'(p), 8'(runs[p][0].count), runs[p][0].block};
      end
    end
  end

  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      lane_credit[p] <= 1'b0;
      if (rst_n && fifo_level[p] != 0 && $urandom_range(1, 100) <= pop_chance[p]) begin
        fifo_level[p]--;
        in_flight[p]--;
        lane_credit[p] <= 1'b1;
      end
      if (rst_n && lane_valid[p]) begin
        automatic logic [57:0] block;
        automatic int word = expected_word[p];
        fifo_level[p]++;
        words_received[p]++;
        if (first_word_cycle[p] < 0) first_word_cycle[p] = cycle;
        last_word_cycle[p] = cycle;
        checks++;
        if (expected_block[p].size() == 0) begin
          $display("ERROR port %0d lane word with no block expected", p);
          errors++;
        end else begin
          block = expected_block[p][0];
          if (lane_data[p] !== pattern(block, word) || lane_poison[p] !== poisoned(block) || lane_last[p] !== (word == 3)) begin
            $display("ERROR port %0d block %h word %0d: data %h poison %b last %b", p, block, word, lane_data[p], lane_poison[p], lane_last[p]);
            errors++;
          end
          if (word == 3) begin
            void'(expected_block[p].pop_front());
          end
          expected_word[p] = (word + 1) % 4;
        end
        // A word granted in cycle 0 passes the bank-pair data, crossbar and
        // two lane registers, so it is on the lane pins in cycle 5 and the
        // partition's input register takes it at the end of cycle 5.
        if (grant_cycle[p].size() == 0) begin
          $display("ERROR port %0d lane word without a grant", p);
          errors++;
        end else begin
          if (cycle - grant_cycle[p][0] != 5) begin
            $display("ERROR port %0d lane word in cycle %0d after its grant, not 5", p, cycle - grant_cycle[p][0]);
            errors++;
          end
          void'(grant_cycle[p].pop_front());
        end
      end
    end
  end

  // bank-pair arbiters, against a model of the round-robin pointer
  int waited [4][4];
  int last_winner [4];
  int longest_wait = 0;
  int grants = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int k = 0; k < 4; k++) begin
        automatic logic [3:0] grant = u_rdarb.pair_grant[k];
        automatic logic [3:0] request = u_rdarb.pair_request[k];
        if ($countones(grant) > 1) begin
          $display("ERROR pair %0d grants %b", k, grant);
          errors++;
        end
        if ((grant & ~request) != 0) begin
          $display("ERROR pair %0d grants %b without a request (%b)", k, grant, request);
          errors++;
        end
        if (request != 0 && grant == 0) begin
          $display("ERROR pair %0d idle with requests %b", k, request);
          errors++;
        end
        if (request != 0) begin
          automatic int expected = -1;
          for (int step = 1; step <= 4 && expected < 0; step++) begin
            if (request[(last_winner[k] + step) % 4]) expected = (last_winner[k] + step) % 4;
          end
          if (grant != (4'b1 << expected)) begin
            $display("ERROR pair %0d grants %b, round-robin after port %0d gives port %0d", k, grant, last_winner[k], expected);
            errors++;
          end
          last_winner[k] = expected;
        end
        for (int p = 0; p < 4; p++) begin
          if (grant[p]) begin
            grants++;
            grant_cycle[p].push_back(cycle);
            in_flight[p]++;
            if (in_flight[p] > 12) begin
              $display("ERROR port %0d has %0d words in flight", p, in_flight[p]);
              errors++;
            end
            waited[k][p] = 0;
          end else if (request[p]) begin
            waited[k][p]++;
            if (waited[k][p] > longest_wait) longest_wait = waited[k][p];
            if (waited[k][p] > 3) begin
              $display("ERROR port %0d passed over %0d times at pair %0d", p, waited[k][p], k);
              errors++;
            end
          end else begin
            waited[k][p] = 0;
          end
        end
      end
    end
  end

  // host: requests answered out of order after a latency
  typedef struct {
    longint      due;
    logic [6:0]  tag;
    logic [57:0] block;
  } completion_t;

  completion_t pending [$];
  int          latency_min = 100;
  int          latency_max = 300;
  int          fabric_cycle = 0;
  int          requests = 0;

  always @(posedge clk_fabric) begin
    fabric_cycle <= fabric_cycle + 1;
    cpl_valid <= 1'b0;
    if (rdreq_valid && rdreq_ready) begin
      automatic completion_t c;
      c.due   = fabric_cycle + $urandom_range(latency_min, latency_max);
      c.tag   = rdreq_data[64:58];
      c.block = rdreq_data[57:0];
      pending.push_back(c);
      requests++;
    end
    rdreq_ready <= 1'b1;
    begin
      automatic int pick = -1;
      for (int i = 0; i < pending.size(); i++) begin
        if (pending[i].due <= fabric_cycle && (pick < 0 || pending[i].due < pending[pick].due)) begin
          pick = i;
        end
      end
      if (pick >= 0) begin
        cpl_valid  <= 1'b1;
        cpl_tag    <= pending[pick].tag;
        cpl_poison <= poisoned(pending[pick].block);
        for (int j = 0; j < 4; j++) begin
          cpl_data[128*j +: 128] <= pattern(pending[pick].block, j);
        end
        pending.delete(pick);
      end
    end
  end

  task automatic add_run(int p, logic [57:0] block, int count);
    run_t run;
    run.block = block;
    run.count = count;
    runs[p].push_back(run);
    for (int i = 0; i < count; i++) begin
      expected_block[p].push_back(block + 58'(i));
    end
  endtask

  task automatic check(bit condition, string message);
    checks++;
    if (!condition) begin
      $display("ERROR %s", message);
      errors++;
    end
  endtask

  function automatic bit all_done();
    for (int p = 0; p < 4; p++) begin
      if (expected_block[p].size() != 0 || runs[p].size() != 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    run_valid      = '0;
    run_data       = '0;
    lane_credit    = '0;
    rdreq_ready    = 1'b0;
    cpl_valid      = 1'b0;
    cpl_tag        = '0;
    cpl_data       = '0;
    cpl_poison     = 1'b0;
    rst_n          = 1'b0;
    fabric_reset_n = 1'b0;
    fabric_open    = 1'b0;
    for (int p = 0; p < 4; p++) begin
      expected_word[p] = 0;
      fifo_level[p] = 0;
      in_flight[p] = 0;
      pop_chance[p] = 100;
      words_received[p] = 0;
      first_word_cycle[p] = -1;
      last_word_cycle[p] = -1;
      for (int k = 0; k < 4; k++) waited[k][p] = 0;
      last_winner[p] = 3;
    end
    repeat (8) @(posedge clk_fabric);
    fabric_reset_n = 1'b1;
    rst_n = 1'b1;
    repeat (4) @(posedge clk_fabric);
    fabric_open = 1'b1;

    // a 64 KB send alone on port 0, host latency up to 300 ns
    latency_min = 250;
    latency_max = 300;
    for (int r = 0; r < 5; r++) begin
      add_run(0, 58'h4000 + 58'(r * 205), 205);
    end
    for (int t = 0; t < 20000 && !all_done(); t++) @(posedge clk);
    check(all_done(), "the send alone did not finish");
    begin
      automatic longint span = last_word_cycle[0] - first_word_cycle[0] + 1;
      automatic real busy = 100.0 * words_received[0] / span;
      $display("port 0 alone: %0d words in %0d cycles, lane busy %.1f%%", words_received[0], span, busy);
      check(busy >= 96.0, $sformatf("lane busy %.1f%%, below 96%%", busy));
    end

    // four ports, random runs, slow partitions on ports 1 and 3
    latency_min = 20;
    latency_max = 400;
    pop_chance[1] = 60;
    pop_chance[3] = 85;
    for (int r = 0; r < 30; r++) begin
      for (int p = 0; p < 4; p++) begin
        add_run(p, 58'(64'h100_0000 * (p + 1) + 64'(r) * 512), $urandom_range(1, 255));
      end
    end
    for (int t = 0; t < 400000 && !all_done(); t++) @(posedge clk);
    check(all_done(), "random traffic did not finish");
    repeat (100) @(posedge clk);
    check(outstanding_zero == 1'b1, "outstanding count not zero at the end");
    for (int p = 0; p < 4; p++) begin
      check(grant_cycle[p].size() == 0, $sformatf("port %0d has grants without lane words", p));
    end

    $display("requests %0d, grants %0d, longest wait at a pair %0d cycles", requests, grants, longest_wait);
    if (errors == 0) begin
      $display("top_read: PASS, %0d checks", checks);
    end else begin
      $display("top_read: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
