// Host memory model: read requests in, completions out after a set latency
module tso_host_model
  import tso_bench_pkg::*;
(
  input  logic         clk,
  input  logic         host_rst_n,
  input  logic         rdreq_valid,
  output logic         rdreq_ready = 1'b0,
  input  logic [95:0]  rdreq_data,
  output logic         cpl_valid,
  output logic [6:0]   cpl_tag,
  output logic [511:0] cpl_data,
  output logic         cpl_poison,
  input  logic [7:0]   epoch,
  input  logic         closing
);

  // settings
  int latency = 100;
  int port_latency [4] = '{-1, -1, -1, -1};
  int jitter = 0;
  int order = 0;
  int ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  int ready_state = 0;
  logic [63:0] late_block = '1;
  int late_cycles = 0;
  logic late_armed = 1'b0;
  logic late_pending = 1'b0;

  // sends and poison of the case
  logic [255:0] sends [SEND_LINES];
  logic [63:0] poison_list [POISON_LINES];
  int send_count = 0;
  bit poisoned [logic [63:0]];
  int requests_of_block [logic [63:0]];

  // tags
  bit outstanding [128];
  logic [63:0] tag_block [128];
  int tag_port [128];
  longint tag_due [128];
  longint tag_order [128];
  int held [4];
  longint last_request [4];
  int port_requests [4];
  bit over_alone [4];
  bit over_shared [4];
  bit over_reserve = 1'b0;
  int outstanding_count = 0;
  longint now = 0;
  longint request_number = 0;
  int errors = 0;
  logic last_valid = 1'b0;
  logic last_ready = 1'b0;
  logic [95:0] last_data;
  int requests = 0;
  int completions = 0;

  // measured send
  int measure_send = -1;
  logic [63:0] measure_first_block;
  int measure_blocks = 0;
  bit measure_done [2048];
  int measure_done_blocks = 0;
  bit measure_started = 1'b0;
  int ready_segments = 0;

  task automatic load(input string folder);
    $readmemh({folder, "/sends.hex"}, sends);
    $readmemh({folder, "/poison.hex"}, poison_list);
    send_count = 0;
    for (int block = 0; block < 2048; block++) measure_done[block] = 1'b0;
    for (int tag = 0; tag < 128; tag++) outstanding[tag] = 1'b0;
    for (int port = 0; port < 4; port++) begin
      held[port] = 0;
      last_request[port] = 0;
      port_requests[port] = 0;
      over_alone[port] = 1'b0;
      over_shared[port] = 1'b0;
    end
    while (send_count < SEND_LINES && sends[send_count][255:248] != END_EPOCH) begin
      if (sends[send_count][224]) begin
        measure_send = send_count;
        measure_first_block = sends[send_count][127:64] >> 6;
        measure_blocks = int'(((sends[send_count][127:64] + 64'(sends[send_count][191:160]) - 64'd1) >> 6)
                              - measure_first_block) + 1;
      end
      send_count++;
    end
    for (int index = 0; index < POISON_LINES && poison_list[index] != '1; index++) begin
      poisoned[poison_list[index]] = 1'b1;
    end
  endtask

  function automatic int find_send(input logic [1:0] port, input logic [5:0] queue, input logic [63:0] block);
    for (int index = 0; index < send_count; index++) begin
      logic [63:0] first;
      logic [63:0] last;
      logic [7:0] send_epoch;
      send_epoch = sends[index][255:248];
      first = sends[index][127:64] >> 6;
      last = (sends[index][127:64] + 64'(sends[index][191:160]) - 64'd1) >> 6;
      if (sends[index][247:240] == 8'(port) && sends[index][239:232] == 8'(queue) && block >= first
          && block <= last && (send_epoch == epoch || (closing && send_epoch == epoch - 8'd1))) begin
        return index;
      end
    end
    return -1;
  endfunction

  // blocks of the port's posted sends in this epoch that were never asked for
  function automatic int blocks_unasked(input int port);
    int total;
    total = 0;
    for (int index = 0; index < send_count; index++) begin
      if (sends[index][247:240] == 8'(port) && sends[index][255:248] == epoch && posted[sends[index][223:208]]) begin
        logic [63:0] first;
        logic [63:0] last;
        first = sends[index][127:64] >> 6;
        last = (sends[index][127:64] + 64'(sends[index][191:160]) - 64'd1) >> 6;
        for (logic [63:0] block = first; block <= last; block++) begin
          if (!requests_of_block.exists(block)) total++;
        end
      end
    end
    return total;
  endfunction

  // Segment s of the measured send is ready once every block of its payload has completed.
  function automatic bit segment_complete(input int segment);
    logic [63:0] address;
    int end_offset;
    int length;
    int mss;
    logic [63:0] first;
    logic [63:0] last;
    address = sends[measure_send][127:64];
    length = int'(sends[measure_send][191:160]);
    mss = int'(sends[measure_send][207:192]);
    if (segment * mss >= length) return 1'b0;
    first = (address + 64'(segment * mss)) >> 6;
    end_offset = ((segment + 1) * mss < length) ? (segment + 1) * mss - 1 : length - 1;
    last = (address + 64'(end_offset)) >> 6;
    for (logic [63:0] block = first; block <= last; block++) begin
      if (!measure_done[int'(block - measure_first_block)]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic logic [511:0] block_data(input logic [63:0] block);
    logic [511:0] data;
    for (int k = 0; k < 64; k++) begin
      data[8*k +: 8] = host_byte({block[57:0], 6'd0} + 64'(k));
    end
    return data;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR %0t host: %s", $time, message);
  endtask

  always @(posedge clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      // The host is reset with the fabric, so nothing that was asked before is answered.
      for (int tag = 0; tag < 128; tag++) outstanding[tag] = 1'b0;
      for (int port = 0; port < 4; port++) held[port] = 0;
      outstanding_count = 0;
      late_pending = 1'b0;
      cpl_valid <= 1'b0;
      rdreq_ready <= 1'b0;
      last_valid = 1'b0;
    end else begin
      now++;

      // Once offered, a request stays until taken unless a reset begins.
      if (last_valid && !last_ready && !closing) begin
        if (!rdreq_valid) fail("rdreq_valid withdrawn before the transfer");
        else if (rdreq_data != last_data) fail("rdreq_data changed before the transfer");
      end
      last_valid = rdreq_valid;
      last_ready = rdreq_ready;
      last_data = rdreq_data;

      // request
      if (rdreq_valid && rdreq_ready) begin
        logic [63:0] block;
        logic [6:0] tag;
        logic [1:0] port;
        logic [5:0] queue;
        int send;
        block = {6'd0, rdreq_data[57:0]};
        tag = rdreq_data[64:58];
        port = rdreq_data[66:65];
        queue = rdreq_data[72:67];
        requests++;
        if (rdreq_data[95:73] != '0) fail($sformatf("reserved request bits %h", rdreq_data[95:73]));
        if (outstanding[tag]) fail($sformatf("tag %0d reused while block %h is in flight", tag, tag_block[tag]));
        send = find_send(port, queue, block);
        if (send < 0) begin
          fail($sformatf("request for block %h, port %0d queue %0d, belongs to no live send", block, port, queue));
        end else begin
          if (requests_of_block.exists(block)) requests_of_block[block]++;
          else requests_of_block[block] = 1;
          if (requests_of_block[block] > 2) fail($sformatf("block %h requested %0d times", block,
                                                          requests_of_block[block]));
        end
        outstanding[tag] = 1'b1;
        tag_block[tag] = block;
        tag_port[tag] = int'(port);
        tag_due[tag] = now + longint'((port_latency[port] >= 0) ? port_latency[port] : latency)
                       + ((jitter > 0) ? longint'(random_below(jitter + 1)) : 64'd0);
        tag_order[tag] = request_number++;
        if (late_armed && block == late_block) begin
          tag_due[tag] += longint'(late_cycles);
          late_armed = 1'b0;
          late_pending = 1'b1;
        end
        held[port]++;
        last_request[port] = now;
        port_requests[port]++;
        outstanding_count++;
        if (outstanding_count > 128) fail("more than 128 tags in flight");
        // Every port keeps 8 tags, so with each port counted at 8 or more, no more than 128 are taken.
        begin
          int charged;
          charged = 0;
          for (int other = 0; other < 4; other++) charged += (held[other] > 8) ? held[other] : 8;
          if (charged <= 128) begin
            over_reserve = 1'b0;
          end else if (!over_reserve) begin
            over_reserve = 1'b1;
            fail($sformatf("port %0d takes a tag into another port's 8, with ports 0 to 3 holding %0d %0d %0d %0d",
                           port, held[0], held[1], held[2], held[3]));
          end
        end

        // caps, each reported once until the port drops back under it
        if (held[port] > 104 && !over_alone[port]) begin
          over_alone[port] = 1'b1;
          fail($sformatf("port %0d holds %0d tags, above 104", port, held[port]));
        end
        if (held[port] > 56 && !over_shared[port]) begin
          for (int other = 0; other < 4; other++) begin
            if (other != int'(port) && held[other] > 0 && !over_shared[port]) begin
              over_shared[port] = 1'b1;
              fail($sformatf("port %0d takes its tag %0d while port %0d holds %0d", port, held[port], other,
                             held[other]));
            end
          end
        end
      end

      // completion
      cpl_valid <= 1'b0;
      begin
        int chosen;
        int candidates;
        chosen = -1;
        candidates = 0;
        for (int tag = 0; tag < 128; tag++) begin
          if (outstanding[tag] && tag_due[tag] <= now) begin
            candidates++;
            if (chosen < 0) chosen = tag;
            else if (order == 0 && tag_order[tag] < tag_order[chosen]) chosen = tag;
            else if (order == 2 && tag_order[tag] > tag_order[chosen]) chosen = tag;
            else if (order == 1 && random_below(candidates) == 0) chosen = tag;
          end
        end
        if (chosen >= 0) begin
          logic [63:0] block;
          block = tag_block[chosen];
          cpl_valid <= 1'b1;
          cpl_tag <= 7'(chosen);
          cpl_data <= block_data(block);
          cpl_poison <= poisoned.exists(block);
          outstanding[chosen] = 1'b0;
          outstanding_count--;
          held[tag_port[chosen]]--;
          if (held[tag_port[chosen]] <= 104) over_alone[tag_port[chosen]] = 1'b0;
          if (held[tag_port[chosen]] <= 56) over_shared[tag_port[chosen]] = 1'b0;
          completions++;
          if (late_pending && block == late_block) late_pending = 1'b0;
          if (measure_send >= 0 && block >= measure_first_block
              && block < measure_first_block + 64'(measure_blocks)) begin
            measure_started = 1'b1;
            if (!measure_done[int'(block - measure_first_block)]) begin
              measure_done[int'(block - measure_first_block)] = 1'b1;
              measure_done_blocks++;
            end
            while (segment_complete(ready_segments)) ready_segments++;
          end
        end
      end

      rdreq_ready <= next_ready(ready_mode, ready_percent, ready_state);
    end
  end

endmodule
