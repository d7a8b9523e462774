// Read request and tag allocation. Each partition's block run is held in a
// run register and gets one free tag a block, one tag a cycle to the ports in
// turn. Every port keeps 8 tags that no other port can take, so a lone port
// stops at 104, and a port is held under 56 tags while another port has a run
// or holds tags. Each tag is appended to its port's in-order list,
// a linked list through next_tag, and {queue, port, tag, block} crosses to the
// fabric clock in a Gray FIFO, whose fabric side counts issued minus
// completed blocks.
module tso_req
  import tso_pkg::*;
(
  input  logic             test_mode,
  input  logic             clk,
  input  logic             rst_n,

  // block runs from the partitions
  input  logic [3:0]       run_valid,
  output logic [3:0]       run_ready,
  input  logic [3:0][71:0] run_data,

  // per-port tag lists
  output logic [3:0]       list_valid,
  output logic [3:0][6:0]  list_tag,
  input  logic [3:0]       list_pop,

  // freed tags, one a port
  input  logic [3:0]       free_valid,
  input  logic [3:0][6:0]  free_tag,

  // fabric side
  input  logic             clk_fabric,
  input  logic             fabric_reset_n,
  input  logic             fabric_open,
  input  logic             fabric_fifo_rst_n,
  output logic             rdreq_valid,
  input  logic             rdreq_ready,
  output logic [95:0]      rdreq_data,
  input  logic             completion,
  output logic             outstanding_zero
);

  localparam int REQUEST_BITS   = 73;
  localparam int TAGS_RESERVED  = 8;

  // run registers
  logic [3:0]       run_active;
  logic [3:0][57:0] run_block;
  logic [3:0][7:0]  run_left;
  logic [3:0][5:0]  run_queue;

  // tags held per port
  logic [3:0][7:0]  held;
  logic [3:0]       in_reserve;
  logic [3:0]       under_cap;
  logic [7:0]       charged;
  logic [2:0]       charge_freed;
  logic [3:0]       charge_new;
  logic             pool_open;
  logic [3:0]       port_active;
  logic [3:0]       eligible;

  // free list
  logic [TAGS-1:0]  free_map;
  logic [TAGS-1:0]  free_masked;
  logic [TAGS-1:0]  freed;
  logic [6:0]       candidate;
  logic             candidate_valid;
  logic [6:0]       next_candidate;
  logic             next_candidate_valid;

  // allocation
  logic             fifo_full;
  logic             can_allocate;
  logic [3:0]       grant;
  logic             allocate;
  logic [1:0]       allocate_port;
  logic [3:0]       append;
  logic [57:0]      request_block;
  logic [5:0]       request_queue;

  // tag lists
  logic [TAGS-1:0][6:0] next_tag;
  logic [3:0][6:0]      tail;
  logic [3:0][6:0]      list_after;
  logic [3:0][7:0]      list_count;
  logic [3:0][7:0]      list_count_next;
  logic                 link;
  logic [6:0]           link_entry;

  // fabric side
  logic             request_valid;
  logic             issued;
  logic [7:0]       outstanding;
  logic [7:0]       outstanding_next;

  // run intake
  assign run_ready = ~run_active;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!rst_n) begin
        run_active[p] <= 1'b0;
      end else if (run_valid[p] && run_ready[p]) begin
        run_active[p] <= 1'b1;
      end else if (append[p] && (run_left[p] == 8'd1)) begin
        run_active[p] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (run_valid[p] && run_ready[p]) begin
        run_block[p] <= run_data[p][57:0];
        run_left[p]  <= run_data[p][65:58];
        run_queue[p] <= run_data[p][71:66];
      end else if (append[p]) begin
        run_block[p] <= run_block[p] + 58'd1;
        run_left[p]  <= run_left[p] - 8'd1;
      end
    end
  end

  // tag caps
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      in_reserve[p]  = (held[p] < 8'(TAGS_RESERVED));
      under_cap[p]   = (held[p] < 8'(TAGS_SHARED_CAP));
      port_active[p] = run_active[p] | (held[p] != '0);
    end
    pool_open = (charged < 8'(TAGS));
    for (int p = 0; p < 4; p++) begin
      eligible[p] = run_active[p] & (in_reserve[p] | (pool_open & (under_cap[p] | ((port_active & ~(4'b1 << p)) == '0))));
    end
  end

  // Each port is charged at least its 8 reserved tags, and a port past its
  // own 8 takes a tag only while the charges are under 128. We keep the
  // total in a register, moved by the same frees and allocations as the
  // counts, so that no adder sits on the allocation path.
  always_comb begin
    charge_freed = '0;
    for (int p = 0; p < 4; p++) begin
      charge_freed  = charge_freed + 3'(free_valid[p] & (held[p] > 8'(TAGS_RESERVED)));
      charge_new[p] = (held[p] > 8'(TAGS_RESERVED)) | ((held[p] == 8'(TAGS_RESERVED)) & ~free_valid[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      charged <= 8'(4 * TAGS_RESERVED);
    end else begin
      charged <= charged - 8'(charge_freed) + 8'((append & charge_new) != '0);
    end
  end

  // one tag a cycle, ports in turn
  assign can_allocate = candidate_valid & ~fifo_full;
  assign allocate     = can_allocate & (eligible != '0);
  assign append       = grant & {4{can_allocate}};

  tso_rr_arbiter #(
    .N (4)
  ) u_port_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (eligible),
    .taken   (can_allocate),
    .grant   (grant)
  );

  always_comb begin
    allocate_port = '0;
    for (int p = 0; p < 4; p++) begin
      if (grant[p]) begin
        allocate_port = 2'(p);
      end
    end
  end

  assign request_block = run_block[allocate_port];
  assign request_queue = run_queue[allocate_port];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!rst_n) begin
        held[p] <= '0;
      end else begin
        held[p] <= held[p] + 8'(append[p]) - 8'(free_valid[p]);
      end
    end
  end

  // The free list is a bitmap with one candidate tag found a cycle ahead.
  always_comb begin
    freed = '0;
    for (int p = 0; p < 4; p++) begin
      if (free_valid[p]) begin
        freed[free_tag[p]] = 1'b1;
      end
    end
  end

  always_comb begin
    free_masked = free_map;
    if (candidate_valid) begin
      free_masked[candidate] = 1'b0;
    end
  end

  tso_first_set #(
    .WIDTH (TAGS)
  ) u_first_free (
    .bits  (free_masked),
    .found (next_candidate_valid),
    .index (next_candidate)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map        <= '1;
      candidate_valid <= 1'b0;
      candidate       <= '0;
    end else begin
      for (int i = 0; i < TAGS; i++) begin
        free_map[i] <= (free_map[i] & ~(allocate && (candidate == 7'(i)))) | freed[i];
      end
      if (allocate || !candidate_valid) begin
        candidate       <= next_candidate;
        candidate_valid <= next_candidate_valid;
      end
    end
  end

  // in-order tag lists
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      list_count_next[p] = list_count[p] + 8'(append[p]) - 8'(list_pop[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_count <= '0;
      list_valid <= '0;
    end else begin
      list_count <= list_count_next;
      for (int p = 0; p < 4; p++) begin
        list_valid[p] <= (list_count_next[p] != '0);
      end
    end
  end

  // A tag is linked behind the tail only while the tail is still listed, so
  // a tail that has already been freed and reused is never written through.
  // Each entry of next_tag is clocked through its own gate.
  assign link       = allocate & (list_count[allocate_port] != '0);
  assign link_entry = tail[allocate_port];

  for (genvar i = 0; i < TAGS; i++) begin : g_link
    logic       entry_clk;
    logic [6:0] entry_data;

    assign next_tag[i] = entry_data;

    tso_clock_gate u_entry_gate (
      .clk_in      (clk),
      .enable      (link && (link_entry == 7'(i))),
      .test_enable (test_mode),
      .clk_out     (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= candidate;
    end
  end

  // The head's successor is looked up a cycle ahead, so a pop only selects
  // a register. A link written behind the head in this cycle is taken
  // straight from the allocation. This holds because the read arbiter never
  // pops one list in two cycles running.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (append[p]) begin
        tail[p] <= candidate;
      end
      if (append[p] && (list_count[p] == 8'd1)) begin
        list_after[p] <= candidate;
      end else begin
        list_after[p] <= next_tag[list_tag[p]];
      end
      if (append[p] && ((list_count[p] == '0) || ((list_count[p] == 8'd1) && list_pop[p]))) begin
        list_tag[p] <= candidate;
      end else if (list_pop[p]) begin
        list_tag[p] <= list_after[p];
      end
    end
  end

  // crossing to the fabric clock
  tso_gray_fifo #(
    .WIDTH           (REQUEST_BITS),
    .DEPTH_LOG2      (3),
    .REGISTERED_READ (1'b1),
    .ROW_GATES       (1'b1)
  ) u_request_fifo (
    .test_mode   (test_mode),
    .write_clk   (clk),
    .write_rst_n (rst_n),
    .write_valid (allocate),
    .write_data  ({request_queue, allocate_port, candidate, request_block}),
    .write_full  (fifo_full),
    .read_clk    (clk_fabric),
    .read_rst_n  (fabric_fifo_rst_n),
    .read_enable (fabric_open),
    .read_valid  (request_valid),
    .read_data   (rdreq_data[REQUEST_BITS-1:0]),
    .read_ready  (rdreq_ready)
  );

  assign rdreq_data[95:REQUEST_BITS] = '0;

  // A fabric reset takes the request off the port at once.
  assign rdreq_valid = request_valid & fabric_reset_n;

  // issued minus completed blocks
  assign outstanding_next = outstanding + 8'(issued) - 8'(completion);

  always_ff @(posedge clk_fabric) begin
    if (!fabric_reset_n) begin
      issued           <= 1'b0;
      outstanding      <= '0;
      outstanding_zero <= 1'b1;
    end else begin
      issued           <= rdreq_valid & rdreq_ready;
      outstanding      <= outstanding_next;
      outstanding_zero <= (outstanding_next == '0);
    end
  end

endmodule
