// Segment buffer: 16 KB in four RAM banks interleaved by word address.
// Segments take consecutive words of a ring of 1,024 and are read out in the order they
// were written, and the payload checksum is summed as the words come in. Where the reader
// and the writer meet on one bank the read goes first and the written word waits one cycle
// in a buffer. A dropped segment is skipped by the reader, which frees its words at once.
module tso_segbuf
  import tso_port_pkg::*;
#(
  parameter int PAYLOAD_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         alloc_valid,
  input  segment_t     alloc_segment,
  input  logic [9:0]   alloc_words,
  output logic [10:0]  free_words,
  output logic         table_room,

  input  logic         word_valid,
  input  logic [127:0] word_data,
  input  logic         word_first,
  input  logic         word_last,
  input  logic         word_poison,

  output logic         header_allocated,
  output logic         header_complete,
  output segment_t     header_segment,
  output logic [9:0]   header_words,
  output logic [15:0]  header_checksum,
  output logic         header_dropped,
  input  logic         header_pop,

  output logic         payload_valid,
  output logic [127:0] payload_data,
  input  logic         payload_taken
);

  localparam int SUM_WIDTH = 28;

  typedef enum logic {
    READ_IDLE,
    READ_WORDS
  } read_state_t;

  logic                 reset_n;

  segment_t             table_segment  [4];
  logic [9:0]           table_words    [4];
  logic [15:0]          table_checksum [4];
  logic                 table_dropped  [4];
  logic                 alloc_taken;
  logic [2:0]           alloc_pointer;
  logic [2:0]           complete_pointer;
  logic [2:0]           header_pointer;
  logic [2:0]           read_pointer;
  logic [2:0]           header_used;
  logic [2:0]           read_used;

  logic [18:0]          tree_sum;
  logic [18:0]          tree_carry;
  logic [18:0]          partial_sum;
  logic [18:0]          partial_carry;
  logic                 partial_valid;
  logic                 partial_first;
  logic                 partial_last;
  logic                 partial_poison;
  logic [SUM_WIDTH-1:0] merge_sum;
  logic [SUM_WIDTH-1:0] merge_carry;
  logic [SUM_WIDTH-1:0] merge2_sum;
  logic [SUM_WIDTH-1:0] merge2_carry;
  logic [SUM_WIDTH-1:0] total_sum;
  logic [SUM_WIDTH-1:0] total_carry;
  logic                 total_done;
  logic                 total_poison;
  logic [SUM_WIDTH-1:0] total;
  logic                 total_valid;
  logic                 total_dropped;
  logic [16:0]          folded;
  logic                 folded_valid;
  logic                 folded_dropped;

  logic [9:0]           write_address;
  logic                 held_valid;
  logic [9:0]           held_address;
  logic [127:0]         held_data;
  logic [3:0]           bank_read;
  logic [3:0]           bank_held;
  logic [3:0]           bank_new;
  logic [127:0]         bank_data [4];

  read_state_t          read_state;
  logic [9:0]           read_address;
  logic [9:0]           read_left;
  logic [2:0]           credits;
  logic                 read_issue;
  logic                 read_skip;
  logic                 read_start;
  logic [2:0]           read_next;
  logic                 read_on;
  logic [1:0]           read_bank;
  logic                 read_returning;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // segment table
  // allocation takes effect a cycle late; the aligner's record holds still meanwhile
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      alloc_taken <= 1'b0;
    end else begin
      alloc_taken <= alloc_valid;
    end
  end

  assign header_used = alloc_pointer - header_pointer;
  assign read_used   = alloc_pointer - read_pointer;
  assign table_room  = (header_used < 3'd4) && (read_used < 3'd4);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      alloc_pointer    <= '0;
      complete_pointer <= '0;
      header_pointer   <= '0;
    end else begin
      if (alloc_taken) begin
        alloc_pointer <= alloc_pointer + 1'b1;
      end
      if (folded_valid) begin
        complete_pointer <= complete_pointer + 1'b1;
      end
      if (header_pop) begin
        header_pointer <= header_pointer + 1'b1;
      end
    end
  end

  // entries are written once at allocation and once at completion
  for (genvar e = 0; e < 4; e++) begin : g_table
    logic        alloc_clock;
    logic        complete_clock;
    segment_t    stored_segment;
    logic [9:0]  stored_words;
    logic [15:0] stored_checksum;
    logic        stored_dropped;

    tso_clock_gate u_alloc_gate (
      .clk_in      (clk),
      .enable      (alloc_taken && (alloc_pointer[1:0] == 2'(e))),
      .test_enable (test_mode),
      .clk_out     (alloc_clock)
    );

    tso_clock_gate u_complete_gate (
      .clk_in      (clk),
      .enable      (folded_valid && (complete_pointer[1:0] == 2'(e))),
      .test_enable (test_mode),
      .clk_out     (complete_clock)
    );

    always_ff @(posedge alloc_clock) begin
      stored_segment <= alloc_segment;
      stored_words   <= alloc_words;
    end

    always_ff @(posedge complete_clock) begin
      stored_checksum <= folded[15:0] + 16'(folded[16]);
      stored_dropped  <= folded_dropped;
    end

    assign table_segment[e]  = stored_segment;
    assign table_words[e]    = stored_words;
    assign table_checksum[e] = stored_checksum;
    assign table_dropped[e]  = stored_dropped;
  end

  assign header_allocated = (header_pointer != alloc_pointer);
  assign header_complete  = (header_pointer != complete_pointer);
  assign header_segment   = table_segment[header_pointer[1:0]];
  assign header_words     = table_words[header_pointer[1:0]];
  assign header_checksum  = table_checksum[header_pointer[1:0]];
  assign header_dropped   = table_dropped[header_pointer[1:0]];

  // payload checksum: eight words to a carry-save pair, then into the running sum
  tso_sum_words #(.WIDTH(19)) u_tree (
    .data      (word_data),
    .in_sum    ('0),
    .in_carry  ('0),
    .out_sum   (tree_sum),
    .out_carry (tree_carry)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= word_valid;
    end
    partial_sum    <= tree_sum;
    partial_carry  <= tree_carry;
    partial_first  <= word_first;
    partial_last   <= word_last;
    partial_poison <= word_poison;
  end

  tso_csa #(.WIDTH(SUM_WIDTH)) u_merge1 (
    .a     (partial_first ? '0 : total_sum),
    .b     (partial_first ? '0 : total_carry),
    .c     (SUM_WIDTH'(partial_sum)),
    .sum   (merge_sum),
    .carry (merge_carry)
  );

  tso_csa #(.WIDTH(SUM_WIDTH)) u_merge2 (
    .a     (merge_sum),
    .b     (merge_carry),
    .c     (SUM_WIDTH'(partial_carry)),
    .sum   (merge2_sum),
    .carry (merge2_carry)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      total_done    <= 1'b0;
      total_valid   <= 1'b0;
      folded_valid  <= 1'b0;
    end else begin
      total_done   <= partial_valid && partial_last;
      total_valid  <= total_done;
      folded_valid <= total_valid;
    end
    if (partial_valid) begin
      total_sum   <= merge2_sum;
      total_carry <= merge2_carry;
    end
    total_poison   <= partial_poison;
    total          <= total_sum + total_carry;
    total_dropped  <= total_poison;
    folded         <= 17'(total[15:0]) + 17'(total[SUM_WIDTH-1:16]);
    folded_dropped <= total_dropped;
  end

  // write side with the one-word buffer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_address <= '0;
      held_valid    <= 1'b0;
    end else begin
      if (word_valid) begin
        write_address <= write_address + 1'b1;
      end
      held_valid <= word_valid && bank_read[write_address[1:0]];
    end
    held_address <= write_address;
    held_data    <= word_data;
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign bank_read[b] = read_issue && (read_address[1:0] == 2'(b));
    assign bank_held[b] = held_valid && (held_address[1:0] == 2'(b));
    assign bank_new[b]  = word_valid && (write_address[1:0] == 2'(b));

    tso_ram_256x128 u_ram (
      .clk        (clk),
      .enable     (bank_read[b] || bank_held[b] || bank_new[b]),
      .write      (!bank_read[b]),
      .address    (bank_read[b] ? read_address[9:2] : bank_held[b] ? held_address[9:2] : write_address[9:2]),
      .write_data (bank_held[b] ? held_data : word_data),
      .read_data  (bank_data[b])
    );
  end

  // reader, going straight on to the next segment when it is complete
  assign read_start   = (read_state == READ_IDLE) && (read_pointer != complete_pointer);
  assign read_skip    = read_start && table_dropped[read_pointer[1:0]];
  assign read_issue   = (read_state == READ_WORDS) && (credits != '0);
  assign read_next    = read_pointer + 1'b1;
  assign read_on      = read_issue && (read_left == 10'd1) && (read_next != complete_pointer)
                        && !table_dropped[read_next[1:0]];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_state   <= READ_IDLE;
      read_pointer <= '0;
      read_address <= '0;
      credits      <= 3'(PAYLOAD_DEPTH);
      read_returning <= 1'b0;
      free_words   <= 11'd1024;
    end else begin
      if (read_start) begin
        if (read_skip) begin
          read_pointer <= read_pointer + 1'b1;
          read_address <= read_address + table_words[read_pointer[1:0]];
        end else begin
          read_state <= READ_WORDS;
        end
      end
      if (read_issue) begin
        read_address <= read_address + 1'b1;
        if (read_left == 10'd1) begin
          read_pointer <= read_next;
          read_state   <= read_on ? READ_WORDS : READ_IDLE;
        end
      end
      credits      <= credits - (read_issue ? 3'd1 : 3'd0) + (payload_taken ? 3'd1 : 3'd0);
      read_returning <= read_issue;
      free_words   <= free_words
                      - (alloc_taken ? 11'(alloc_words) : 11'd0)
                      + (read_issue ? 11'd1 : 11'd0)
                      + (read_skip ? 11'(table_words[read_pointer[1:0]]) : 11'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      read_left <= table_words[read_pointer[1:0]];
    end else if (read_on) begin
      read_left <= table_words[read_next[1:0]];
    end else if (read_issue) begin
      read_left <= read_left - 1'b1;
    end
    read_bank <= read_address[1:0];
  end

  // read data register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      payload_valid <= 1'b0;
    end else begin
      payload_valid <= read_returning;
    end
    payload_data <= bank_data[read_bank];
  end

endmodule
