// Read arbiter. One sequencer a port walks that port's tag list in order, and
// its status stage reads the next block's slot status while its word stage
// asks bank pairs 0 to 3 for the current block's words, so a port can take a
// word every cycle. Four round-robin arbiters, one a bank pair, each grant one
// port a cycle and drive the bank read address directly, and a fifth shares
// the status bank. A port asks only while it holds a lane credit, and frees
// its tag after word 3.
module tso_rdarb
  import tso_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // tag lists
  input  logic [3:0]       list_valid,
  input  logic [3:0][6:0]  list_tag,
  output logic [3:0]       list_pop,

  // completion notices
  input  logic             notice_valid,
  input  logic [6:0]       notice_tag,

  // slot status
  output logic             status_read,
  output logic [6:0]       status_address,
  input  logic             status_poison,

  // bank pairs
  output logic [3:0]       pair_read,
  output logic [3:0][6:0]  pair_address,

  // word tags for the crossbar, with the bank-pair data register
  output logic [3:0]       word_valid,
  output logic [3:0][1:0]  word_port,
  output logic [3:0]       word_poison,

  // lane credits returned
  input  logic [3:0]       credit_return,

  // freed tags
  output logic [3:0]       free_valid,
  output logic [3:0][6:0]  free_tag
);

  typedef enum logic [1:0] {
    EMPTY,
    WAIT,
    READ,
    READY
  } status_state_t;

  // completed slots
  logic [TAGS-1:0]        completed;
  logic [TAGS-1:0]        completed_clear;

  // status stage
  status_state_t [3:0]    s_state;
  logic [3:0][6:0]        s_tag;
  logic [3:0]             s_poison;
  logic [3:0]             s_complete;
  logic [3:0]             s_request;
  logic [3:0]             s_grant;

  // word stage
  logic [3:0]             w_valid;
  logic [3:0][6:0]        w_tag;
  logic [3:0][1:0]        w_word;
  logic [3:0]             w_poison;
  logic [3:0][3:0]        credits;
  logic [3:0][3:0]        credits_kept;
  logic [3:0][3:0]        credits_taken;

  logic [3:0]             read_valid;
  logic [3:0][1:0]        read_port;
  logic [3:0]             read_poison;

  logic [3:0][3:0]        pair_request;
  logic [3:0][3:0]        pair_grant;
  logic [3:0]             port_granted;
  logic [3:0]             block_done;
  logic [3:0]             w_load;
  logic [3:0]             s_leave;

  // completed slots
  always_comb begin
    completed_clear = '0;
    for (int p = 0; p < 4; p++) begin
      if (free_valid[p]) begin
        completed_clear[free_tag[p]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completed <= '0;
    end else begin
      for (int i = 0; i < TAGS; i++) begin
        completed[i] <= (completed[i] & ~completed_clear[i]) | (notice_valid && (notice_tag == 7'(i)));
      end
    end
  end

  // A slot's notice is looked up as its tag enters the status stage and
  // watched for afterwards, so the lookup is off the arbitration path.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!rst_n) begin
        s_complete[p] <= 1'b0;
      end else if (list_pop[p]) begin
        s_complete[p] <= completed[list_tag[p]] | (notice_valid && (notice_tag == list_tag[p]));
      end else begin
        s_complete[p] <= s_complete[p] | (notice_valid && (notice_tag == s_tag[p]));
      end
    end
  end

  // status reads
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      s_request[p] = (s_state[p] == WAIT) & s_complete[p];
    end
  end

  tso_rr_arbiter #(
    .N (4)
  ) u_status_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (s_request),
    .taken   (1'b1),
    .grant   (s_grant)
  );

  always_comb begin
    status_read    = (s_grant != '0);
    status_address = '0;
    for (int p = 0; p < 4; p++) begin
      if (s_grant[p]) begin
        status_address = s_tag[p];
      end
    end
  end

  // bank pair arbiters
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int p = 0; p < 4; p++) begin
        pair_request[k][p] = w_valid[p] & (w_word[p] == 2'(k)) & (credits[p] != '0);
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_pair
    tso_rr_arbiter #(
      .N (4)
    ) u_pair_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (pair_request[k]),
      .taken   (1'b1),
      .grant   (pair_grant[k])
    );
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pair_read[k]    = (pair_grant[k] != '0);
      pair_address[k] = '0;
      for (int p = 0; p < 4; p++) begin
        if (pair_grant[k][p]) begin
          pair_address[k] = w_tag[p];
        end
      end
    end
  end

  // Word tags for the crossbar travel beside the bank output (cycle 1) and
  // the bank-pair data register (cycle 2).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= '0;
      word_valid <= '0;
    end else begin
      read_valid <= pair_read;
      word_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      read_port[k]   <= '0;
      read_poison[k] <= 1'b0;
      for (int p = 0; p < 4; p++) begin
        if (pair_grant[k][p]) begin
          read_port[k]   <= 2'(p);
          read_poison[k] <= w_poison[p];
        end
      end
    end
    word_port   <= read_port;
    word_poison <= read_poison;
  end

  // credit counts for both outcomes of the arbitration
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      credits_kept[p]  = credits[p] + 4'(credit_return[p]);
      credits_taken[p] = credits_kept[p] - 4'd1;
    end
  end

  // sequencers
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      port_granted[p] = pair_grant[0][p] | pair_grant[1][p] | pair_grant[2][p] | pair_grant[3][p];
      block_done[p]   = port_granted[p] & (w_word[p] == 2'd3);
      w_load[p]       = (~w_valid[p] | block_done[p]) & (s_state[p] == READY);
      s_leave[p]      = w_load[p] | (s_state[p] == EMPTY);
      list_pop[p]     = s_leave[p] & list_valid[p];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!rst_n) begin
        s_state[p] <= EMPTY;
        w_valid[p] <= 1'b0;
        credits[p] <= 4'(LANE_CREDITS);
      end else begin
        credits[p] <= port_granted[p] ? credits_taken[p] : credits_kept[p];

        if (w_load[p]) begin
          w_valid[p] <= 1'b1;
        end else if (block_done[p]) begin
          w_valid[p] <= 1'b0;
        end

        if (list_pop[p]) begin
          s_state[p] <= WAIT;
        end else if (s_leave[p]) begin
          s_state[p] <= EMPTY;
        end else if (s_grant[p]) begin
          s_state[p] <= READ;
        end else if (s_state[p] == READ) begin
          s_state[p] <= READY;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!rst_n) begin
        w_word[p] <= '0;
      end else if (w_load[p]) begin
        w_word[p] <= '0;
      end else if (port_granted[p]) begin
        w_word[p] <= w_word[p] + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (list_pop[p]) begin
        s_tag[p] <= list_tag[p];
      end
      if (s_state[p] == READ) begin
        s_poison[p] <= status_poison;
      end
      if (w_load[p]) begin
        w_tag[p]    <= s_tag[p];
        w_poison[p] <= s_poison[p];
      end
    end
  end

  // tag free after word 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= '0;
    end else begin
      free_valid <= block_done;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (block_done[p]) begin
        free_tag[p] <= w_tag[p];
      end
    end
  end

endmodule
