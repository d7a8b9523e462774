// PLL control on the reference clock.
// While held it disables the PLL and acknowledges once lock is gone. When
// the hold ends it fetches PLL_CFG from the fabric register through a
// handshake, drives the dividers, and enables the PLL a few reference cycles
// later. Every output is a register on ref_clk, so the PLL control pins move
// only at reference edges.
module tso_pllctl (
  input  logic        clk_ref,
  input  logic        hold,
  input  logic        lock_ref,
  output logic        hold_ack,

  input  logic        clk_fabric,
  input  logic        fabric_reset_n,
  input  logic [11:0] pll_config,

  output logic        pll_enable,
  output logic [7:0]  feedback_divider,
  output logic [3:0]  reference_divider
);

  localparam logic [7:0] FEEDBACK_RESET  = 8'd15;
  localparam logic [3:0] REFERENCE_RESET = 4'd2;

  typedef enum logic [1:0] {
    IDLE,
    FETCH,
    SETTLE,
    RUN
  } state_t;

  state_t      state;
  logic [1:0]  settle_count;
  logic        fetch_done;
  logic [11:0] fetched_config;

  tso_handshake #(
    .WIDTH (12)
  ) u_config_handshake (
    .request_clk   (clk_ref),
    .request_rst_n (~hold),
    .fetch         (state == FETCH),
    .done          (fetch_done),
    .fetched_data  (fetched_config),
    .answer_clk    (clk_fabric),
    .answer_rst_n  (fabric_reset_n),
    .answer_data   (pll_config)
  );

  // power-up sequence
  always_ff @(posedge clk_ref) begin
    if (hold) begin
      state             <= IDLE;
      settle_count      <= '0;
      pll_enable        <= 1'b0;
      feedback_divider  <= FEEDBACK_RESET;
      reference_divider <= REFERENCE_RESET;
    end else begin
      case (state)
        IDLE: begin
          state <= FETCH;
        end
        FETCH: begin
          if (fetch_done) begin
            feedback_divider  <= fetched_config[7:0];
            reference_divider <= fetched_config[11:8];
            state             <= SETTLE;
          end
        end
        SETTLE: begin
          settle_count <= settle_count + 1'b1;
          if (settle_count == 2'd3) begin
            pll_enable <= 1'b1;
            state      <= RUN;
          end
        end
        default: begin
          state <= RUN;
        end
      endcase
    end
  end

  always_ff @(posedge clk_ref) begin
    hold_ack <= hold & ~pll_enable & ~lock_ref;
  end

endmodule
