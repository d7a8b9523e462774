// Packet intake of the partition.
// Command beats are checked against the queue's busy bit at once and never wait for a
// queue to become idle. Descriptors and setups are handed to the queue context, which
// makes the checks that need the stored setup; template beats go to the template RAMs,
// held while the header unit reads a leaving frame's header from the same RAM. Every
// refused packet is answered by an error report.
module tso_intake
  import tso_pkg::*;
  import tso_port_pkg::*;
#(
  parameter int NUM_QUEUES = 64
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  input  logic                  desc_valid,
  output logic                  desc_ready,
  input  logic [127:0]          desc_data,

  input  logic [NUM_QUEUES-1:0] busy,

  output logic                  context_valid,
  output context_op_t           context_op,
  output logic [5:0]            context_queue,
  output logic [127:0]          context_beat,
  input  logic                  context_ready,
  input  logic                  context_done,
  input  logic                  context_error,
  input  logic [3:0]            context_code,

  output logic                  template_write,
  output logic [5:0]            template_queue,
  output logic [2:0]            template_word,
  output logic [127:0]          template_data,
  output logic                  template_done,
  input  logic                  template_hold,

  output logic                  error_valid,
  input  logic                  error_ready,
  output logic [3:0]            error_code,
  output logic [5:0]            error_queue,
  output logic [15:0]           error_cookie,
  output logic [1:0]            port
);

  typedef enum logic [2:0] {
    ST_COMMAND,
    ST_OPERATION,
    ST_WAIT,
    ST_ERROR,
    ST_DATA
  } state_t;

  logic         reset_n;
  state_t       state;
  logic         buffer_push;
  logic         buffer_pop;
  logic [127:0] head;
  logic         head_valid;
  logic         buffer_full;
  logic [1:0]   buffer_count;
  logic [3:0]   head_type;
  logic [5:0]   head_queue;
  logic         queue_exists;
  logic         queue_busy;
  logic         data_write;
  logic [2:0]   data_beat;
  logic [5:0]   data_queue;
  logic         data_last;
  logic         template_follows;
  logic [63:0]  busy_known;
  logic         command_refused;
  logic         command_go;
  logic [3:0]   command_code;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // input buffer, ready taken from a register
  assign buffer_push = desc_valid && desc_ready;

  tso_fifo #(
    .WIDTH (128),
    .DEPTH (2)
  ) u_buffer (
    .clk       (clk),
    .reset_n   (reset_n),
    .test_mode (test_mode),
    .push      (buffer_push),
    .push_data (desc_data),
    .pop       (buffer_pop),
    .head      (head),
    .not_empty (head_valid),
    .full      (buffer_full),
    .count     (buffer_count)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= (buffer_count + (buffer_push ? 2'd1 : 2'd0) - (buffer_pop ? 2'd1 : 2'd0)) < 2'd2;
    end
  end

  // command decode
  assign head_type    = head[127:124];
  assign head_queue   = head[121:116];
  assign queue_exists = (32'(head_queue) < NUM_QUEUES);
  assign busy_known   = 64'(busy);
  assign queue_busy   = queue_exists && busy_known[head_queue];

  assign context_beat  = head;
  assign context_queue = head_queue;
  assign context_op    = (head_type == PKT_SEND) ? OP_SEND : OP_SETUP;
  assign context_valid = (state == ST_OPERATION);

  // a descriptor or setup beat stays at the head until its context operation is done
  assign data_last  = (data_beat == 3'd7);
  assign command_go = command_refused || !(head_type inside {PKT_SEND, PKT_SETUP});
  assign buffer_pop = head_valid && (((state == ST_COMMAND) && command_go)
                                     || ((state == ST_WAIT) && context_done)
                                     || ((state == ST_DATA) && !template_hold));

  // packet sequencing
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state            <= ST_COMMAND;
      error_valid      <= 1'b0;
      data_beat        <= '0;
      data_write       <= 1'b0;
      template_follows <= 1'b0;
      template_write   <= 1'b0;
      template_done    <= 1'b0;
      port             <= '0;
    end else begin
      template_write <= 1'b0;
      template_done  <= 1'b0;
      case (state)
        ST_COMMAND: begin
          if (head_valid) begin
            port             <= head[123:122];
            data_beat        <= '0;
            data_write       <= (head_type == PKT_TEMPLATE) && queue_exists && !queue_busy;
            template_follows <= (head_type == PKT_TEMPLATE);
            if (command_refused) begin
              error_valid <= 1'b1;
              state       <= ST_ERROR;
            end else if (head_type inside {PKT_SEND, PKT_SETUP}) begin
              state <= ST_OPERATION;
            end else if (head_type == PKT_TEMPLATE) begin
              state <= ST_DATA;
            end
          end
        end
        ST_OPERATION: begin
          if (context_ready) begin
            state <= ST_WAIT;
          end
        end
        ST_WAIT: begin
          if (context_done) begin
            if (context_error) begin
              error_valid <= 1'b1;
              state       <= ST_ERROR;
            end else begin
              state <= ST_COMMAND;
            end
          end
        end
        ST_ERROR: begin
          if (error_ready) begin
            error_valid <= 1'b0;
            state       <= template_follows ? ST_DATA : ST_COMMAND;
          end
        end
        ST_DATA: begin
          if (head_valid && !template_hold) begin
            template_write <= data_write;
            template_done  <= data_write && data_last;
            data_beat      <= data_beat + 1'b1;
            if (data_last) begin
              state <= ST_COMMAND;
            end
          end
        end
        default: begin
          state <= ST_COMMAND;
        end
      endcase
    end
  end

  // refusals found at the command beat
  always_comb begin
    command_refused = 1'b1;
    command_code    = RPT_BAD_TYPE;
    if (queue_busy && head_type inside {PKT_SEND, PKT_SETUP, PKT_TEMPLATE}) begin
      command_code = RPT_BUSY;
    end else if (head_type inside {PKT_SETUP, PKT_TEMPLATE} && !queue_exists) begin
      command_code = RPT_BAD_QUEUE;
    end else if (head_type inside {PKT_SEND, PKT_SETUP, PKT_TEMPLATE, PKT_REGISTER}) begin
      command_refused = 1'b0;
    end
  end

  // report fields and template beats
  always_ff @(posedge clk) begin
    if (state == ST_COMMAND) begin
      error_code   <= command_code;
      error_queue  <= head_queue;
      error_cookie <= head[79:64];
      data_queue   <= head_queue;
    end else if (state == ST_WAIT && context_done) begin
      error_code <= context_code;
    end
  end

  always_ff @(posedge clk) begin
    template_data <= head;
    template_word <= data_beat;
  end

  assign template_queue = data_queue;

endmodule
