// Queue context of the partition.
// One 64 x 256 RAM word holds a queue's setup, its send and the send's progress. Every
// access is a read-modify-write that owns the RAM port from its read to its write, so the
// intake, the report and the scheduler never see each other's half-done updates; the intake
// wins the port, then the report. The busy, setup and template bits are flops, cleared by reset.
module tso_qctx
  import tso_pkg::*;
  import tso_port_pkg::*;
#(
  parameter int NUM_QUEUES = 64
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  input  logic                  intake_valid,
  output logic                  intake_ready,
  input  context_op_t           intake_op,
  input  logic [5:0]            intake_queue,
  input  logic [127:0]          intake_beat,
  output logic                  intake_done,
  output logic                  intake_error,
  output logic [3:0]            intake_code,

  input  logic                  template_done,
  input  logic [5:0]            template_queue,

  input  logic                  report_valid,
  output logic                  report_ready,
  input  logic                  report_drop,
  input  logic [5:0]            report_queue,
  input  logic [9:0]            report_index,
  output logic                  report_done,
  input  logic                  busy_clear,
  input  logic [5:0]            busy_clear_queue,

  input  logic                  grant_valid,
  output logic                  grant_ready,
  input  logic [5:0]            grant_queue,
  output logic                  grant_done,
  output logic [12:0]           grant_payload,
  output logic                  grant_last,

  output context_t              entry,
  output logic [10:0]           report_dropped,
  output logic [10:0]           report_first,
  output logic [15:0]           report_cookie,
  output logic [NUM_QUEUES-1:0] busy,
  output logic                  send_accepted,
  output logic [5:0]            send_queue
);

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_READ,
    PHASE_MODIFY,
    PHASE_WRITE
  } phase_t;

  logic                  reset_n;
  phase_t                phase;
  context_op_t           op;
  logic [5:0]            op_queue;
  logic [9:0]            op_index;
  logic [1:0]            op_client;
  logic                  ram_enable;
  logic                  ram_write;
  logic [5:0]            ram_address;
  logic [255:0]          ram_read_data;
  logic                  entry_clock;
  context_t              updated;
  logic                  write_back;
  logic                  write_back_next;
  logic [3:0]            code_next;
  logic [16:0]           remaining;
  logic                  last_next;
  logic [12:0]           payload_next;
  logic [NUM_QUEUES-1:0] setup_valid;
  logic [NUM_QUEUES-1:0] template_valid;
  logic [63:0]           setup_known;
  logic [63:0]           template_known;
  logic [7:0]            header_length;
  logic [13:0]           beat_mss;
  logic [16:0]           beat_length;

  localparam logic [1:0] CLIENT_INTAKE = 2'd0;
  localparam logic [1:0] CLIENT_REPORT = 2'd1;
  localparam logic [1:0] CLIENT_SCHED  = 2'd2;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // port arbitration
  assign intake_ready = (phase == PHASE_IDLE) && intake_valid;
  assign report_ready = (phase == PHASE_IDLE) && report_valid && !intake_valid;
  assign grant_ready  = (phase == PHASE_IDLE) && grant_valid && !intake_valid && !report_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= PHASE_IDLE;
    end else begin
      case (phase)
        PHASE_IDLE:   phase <= (intake_valid || report_valid || grant_valid) ? PHASE_READ : PHASE_IDLE;
        PHASE_READ:   phase <= PHASE_MODIFY;
        PHASE_MODIFY: phase <= PHASE_WRITE;
        default:      phase <= PHASE_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PHASE_IDLE) begin
      if (intake_valid) begin
        op        <= intake_op;
        op_queue  <= intake_queue;
        op_client <= CLIENT_INTAKE;
      end else if (report_valid) begin
        op        <= report_drop ? OP_DROP : OP_READ;
        op_queue  <= report_queue;
        op_client <= CLIENT_REPORT;
      end else begin
        op        <= OP_GRANT;
        op_queue  <= grant_queue;
        op_client <= CLIENT_SCHED;
      end
      op_index <= report_index;
    end
  end

  // RAM port
  assign ram_enable  = ((phase == PHASE_IDLE) && (intake_valid || report_valid || grant_valid))
                       || ((phase == PHASE_WRITE) && write_back);
  assign ram_write   = (phase == PHASE_WRITE);
  assign ram_address = (phase == PHASE_WRITE) ? op_queue
                     : intake_valid ? intake_queue
                     : report_valid ? report_queue
                     : grant_queue;

  tso_ram_64x256 u_context_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (updated),
    .read_data  (ram_read_data)
  );

  // the entry register is loaded once an operation
  tso_clock_gate u_entry_gate (
    .clk_in      (clk),
    .enable      (phase == PHASE_READ),
    .test_enable (test_mode),
    .clk_out     (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    entry <= context_t'(ram_read_data);
  end

  // modification, held from the read to the write; the intake keeps its beat until done
  assign setup_known    = 64'(setup_valid);
  assign template_known = 64'(template_valid);
  assign header_length  = setup_known[op_queue] ? entry.geometry.header_length : 8'd0;
  assign beat_mss       = intake_beat[115:102];
  assign beat_length    = intake_beat[101:85];
  assign remaining      = entry.length - entry.offset;
  assign last_next      = (remaining <= 17'(entry.mss));
  assign payload_next   = last_next ? remaining[12:0] : entry.mss[12:0];

  always_comb begin
    updated         = entry;
    write_back_next = 1'b0;
    code_next       = RPT_DONE;
    case (op)
      OP_SEND: begin
        if (beat_mss < 14'(MSS_MIN) || (15'(beat_mss) + 15'(header_length)) > 15'(SEGMENT_BYTES)) begin
          code_next = RPT_BAD_MSS;
        end else if (beat_length == '0 || beat_length > 17'(LENGTH_MAX)) begin
          code_next = RPT_BAD_LENGTH;
        end else if (!(setup_known[op_queue] && template_known[op_queue])) begin
          code_next = RPT_NO_SETUP;
        end else if (32'(op_queue) >= NUM_QUEUES) begin
          code_next = RPT_BAD_QUEUE;
        end else begin
          write_back_next       = 1'b1;
          updated.mss           = beat_mss;
          updated.length        = beat_length;
          updated.cookie        = intake_beat[79:64];
          updated.address       = intake_beat[63:0];
          updated.offset        = '0;
          updated.index         = '0;
          updated.dropped       = '0;
          updated.first_dropped = '0;
          updated.spare         = '0;
        end
      end
      OP_SETUP: begin
        write_back_next                = 1'b1;
        updated.weight                 = intake_beat[115:112];
        updated.geometry.header_length = intake_beat[111:104];
        updated.geometry.l3_offset     = intake_beat[103:97];
        updated.geometry.l4_offset     = intake_beat[96:90];
        updated.geometry.ipv6          = intake_beat[89];
        updated.geometry.udp           = intake_beat[88];
      end
      OP_GRANT: begin
        write_back_next = 1'b1;
        updated.offset  = entry.offset + 17'(entry.mss);
        updated.index   = entry.index + 1'b1;
      end
      OP_DROP: begin
        write_back_next = 1'b1;
        updated.dropped = entry.dropped + 1'b1;
        if (entry.dropped == '0) begin
          updated.first_dropped = 11'(op_index);
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (phase == PHASE_MODIFY) begin
      report_dropped <= updated.dropped;
      report_first   <= updated.first_dropped;
      report_cookie  <= updated.cookie;
      intake_code    <= code_next;
      grant_payload  <= payload_next;
      grant_last     <= last_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_back <= 1'b0;
    end else if (phase == PHASE_MODIFY) begin
      write_back <= write_back_next;
    end
  end

  // completions, one cycle pulses while the entry is still held
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      intake_done   <= 1'b0;
      intake_error  <= 1'b0;
      report_done   <= 1'b0;
      grant_done    <= 1'b0;
      send_accepted <= 1'b0;
    end else begin
      intake_done   <= (phase == PHASE_MODIFY) && (op_client == CLIENT_INTAKE);
      intake_error  <= (phase == PHASE_MODIFY) && (op_client == CLIENT_INTAKE) && (code_next != RPT_DONE);
      report_done   <= (phase == PHASE_MODIFY) && (op_client == CLIENT_REPORT);
      grant_done    <= (phase == PHASE_MODIFY) && (op_client == CLIENT_SCHED);
      send_accepted <= (phase == PHASE_MODIFY) && (op == OP_SEND) && (op_client == CLIENT_INTAKE)
                       && write_back_next;
    end
  end

  assign send_queue = op_queue;

  // queue state bits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy           <= '0;
      setup_valid    <= '0;
      template_valid <= '0;
    end else begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (send_accepted && send_queue == 6'(q)) begin
          busy[q] <= 1'b1;
        end else if (busy_clear && busy_clear_queue == 6'(q)) begin
          busy[q] <= 1'b0;
        end
        if ((phase == PHASE_MODIFY) && (op == OP_SETUP) && (op_client == CLIENT_INTAKE) && op_queue == 6'(q)) begin
          setup_valid[q] <= 1'b1;
        end
        if (template_done && template_queue == 6'(q)) begin
          template_valid[q] <= 1'b1;
        end
      end
    end
  end

endmodule
