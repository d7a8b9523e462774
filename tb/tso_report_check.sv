// Report checker: each queue's reports in packet order, RESET reports against the bench's resets
module tso_report_check
  import tso_bench_pkg::*;
(
  input  logic        clk,
  input  logic        rpt_valid,
  output logic        rpt_ready = 1'b0,
  input  logic [63:0] rpt_data,
  input  logic [7:0]  epoch,
  input  logic        closing,
  input  logic        only_reset
);

  int ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  int ready_state = 0;
  int hold_left = 0;

  logic [127:0] expected [REPORT_LINES];
  int count = 0;
  int pending [256][$];
  bit seen [65536];
  int resets_expected = 0;
  int resets_taken = 0;
  int taken = 0;
  int errors = 0;

  // queue numbers found to be at or above NUM_QUEUES, and below it
  bit probe_bad [64];
  bit probe_good [64];
  bit probe_used = 1'b0;

  logic last_valid = 1'b0;
  logic last_ready = 1'b0;
  logic [63:0] last_data;

  task automatic load(input string folder);
    $readmemh({folder, "/reports.hex"}, expected);
    count = 0;
    while (count < REPORT_LINES && expected[count][127:120] != END_EPOCH) count++;
    for (int cookie = 0; cookie < 65536; cookie++) seen[cookie] = 1'b0;
    for (int queue = 0; queue < 64; queue++) begin
      probe_bad[queue] = 1'b0;
      probe_good[queue] = 1'b0;
    end
    for (int index = 0; index < count; index++) begin
      pending[64 * int'(expected[index][59:58]) + int'(expected[index][57:52])].push_back(index);
    end
  endtask

  function automatic string describe(input logic [63:0] word);
    return $sformatf("code %0d port %0d queue %0d sent %0d first %0d dropped %0d cookie %h", word[63:60],
                     word[59:58], word[57:52], word[51:40], word[39:28], word[27:16], word[15:0]);
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR %0t reports: %s", $time, message);
  endtask

  // Reports of the current epoch not yet seen; probes may never come.
  function automatic int left();
    int total;
    total = 0;
    for (int key = 0; key < 256; key++) begin
      foreach (pending[key][position]) begin
        if (!expected[pending[key][position]][112] && posted[expected[pending[key][position]][15:0]]) total++;
      end
    end
    return total;
  endfunction

  // Drop what a core reset has lost.
  task automatic purge();
    for (int key = 0; key < 256; key++) begin
      int kept [$];
      kept.delete();
      foreach (pending[key][position]) begin
        if (expected[pending[key][position]][127:120] >= epoch) kept.push_back(pending[key][position]);
      end
      pending[key] = kept;
    end
  endtask

  task automatic take(input logic [63:0] word);
    int key;
    int found;
    int ahead;
    int skipped [$];
    taken++;
    if (word[63:60] == CODE_RESET) begin
      if (resets_expected <= resets_taken) fail($sformatf("RESET report with no reset: %s", describe(word)));
      // Only port, queue and cookie are given for a RESET report; the counts are left unchecked.
      if (word[59:52] != 8'd0 || word[15:0] != 16'd0) begin
        fail($sformatf("RESET report fields: %s", describe(word)));
      end
      resets_taken++;
      purge();
      return;
    end
    if (only_reset) fail($sformatf("report while the core reset runs: %s", describe(word)));
    key = 64 * int'(word[59:58]) + int'(word[57:52]);
    found = -1;
    ahead = 0;
    skipped.delete();

    // An error report may pass the DONE of the send that made its queue busy, nothing else. A probe that
    // a later report of its queue passes was never answered, so its queue lies below NUM_QUEUES.
    foreach (pending[key][position]) begin
      logic [127:0] entry;
      entry = expected[pending[key][position]];
      if (entry[15:0] == word[15:0] && found < 0) found = position;
      if (found < 0 && entry[112]) skipped.push_back(position);
      else if (found < 0) ahead++;
      if (found < 0 && entry[63:60] != CODE_DONE && !entry[112]) break;
    end
    if (found < 0) begin
      fail($sformatf("unexpected report: %s", describe(word)));
      return;
    end
    begin
      logic [127:0] entry;
      entry = expected[pending[key][found]];
      if (ahead > 0 && word[63:60] == CODE_DONE) begin
        fail($sformatf("DONE overtakes an earlier report of its queue: %s", describe(word)));
      end
      if (entry[112]) begin
        probe_used = 1'b1;
        if (word[63:60] == CODE_QUEUE && word == entry[63:0]) probe_bad[word[57:52]] = 1'b1;
        else fail($sformatf("probe packet answered with %s", describe(word)));
      end else if (word != entry[63:0]) begin
        fail($sformatf("report %s, expected %s", describe(word), describe(entry[63:0])));
      end
      seen[word[15:0]] = 1'b1;
      pending[key].delete(found);
      for (int index = skipped.size() - 1; index >= 0; index--) begin
        probe_good[word[57:52]] = 1'b1;
        probe_used = 1'b1;
        pending[key].delete(skipped[index]);
      end
    end
  endtask

  // Probes left unanswered name queues below NUM_QUEUES; those must all lie below the answered ones.
  task automatic finish_probes();
    int lowest_bad;
    int highest_good;
    lowest_bad = 64;
    highest_good = -1;
    for (int key = 0; key < 256; key++) begin
      foreach (pending[key][position]) begin
        if (expected[pending[key][position]][112]) begin
          probe_good[expected[pending[key][position]][57:52]] = 1'b1;
          probe_used = 1'b1;
        end
      end
    end
    for (int queue = 0; queue < 64; queue++) begin
      if (probe_bad[queue] && queue < lowest_bad) lowest_bad = queue;
      if (probe_good[queue]) highest_good = queue;
    end
    if (probe_used) begin
      if (highest_good >= lowest_bad) fail($sformatf("BAD_QUEUE for queue %0d but not for %0d", lowest_bad,
                                                     highest_good));
      if (lowest_bad < 32) fail($sformatf("BAD_QUEUE for queue %0d, below 32", lowest_bad));
      if (lowest_bad < 64) $display("NOTE reports: BAD_QUEUE from queue %0d, so NUM_QUEUES is %0d", lowest_bad,
                                    lowest_bad);
      else $display("NOTE reports: no BAD_QUEUE up to queue 63, so NUM_QUEUES is 64 and BAD_QUEUE is unreachable");
    end
  endtask

  always @(posedge clk) begin
    // Once offered, a report stays until taken unless a reset begins.
    if (last_valid && !last_ready && !closing) begin
      if (!rpt_valid) fail("rpt_valid withdrawn before the transfer");
      else if (rpt_data != last_data) fail("rpt_data changed before the transfer");
    end
    if (rpt_valid && rpt_ready) take(rpt_data);
    last_valid = rpt_valid;
    last_ready = rpt_ready;
    last_data = rpt_data;
    if (hold_left > 0) begin
      hold_left--;
      rpt_ready <= 1'b0;
    end else begin
      rpt_ready <= next_ready(ready_mode, ready_percent, ready_state);
    end
  end

endmodule
