// Clock roots, reset synchronizers and the core reset sequence.
// Every cause of a core reset is seen in the fabric domain, where one state
// machine first stops the fabric halves of the crossings, then holds the core
// in reset and clears the fabric halves. A request to the core domain then
// proves that the gated core clock has run in reset after that clear, so the
// core halves and their pointer synchronizers hold the cleared pointers. The
// core goes when every cause is gone, the PLL is locked, no requested block is
// outstanding and the request is answered, the fabric side reopens once the
// core is seen running, and descriptors wait until the RESET report is taken.
module tso_clkrst (
  input  logic fabric_clk,
  input  logic ref_clk,
  input  logic test_clk,
  input  logic test_mode,
  input  logic fabric_rst_n,
  input  logic core_rst_n,
  input  logic ref_rst_n,

  // PLL
  input  logic pll_clk,
  input  logic pll_lock,

  // clock roots
  output logic clk_core,
  output logic clk_fabric,
  output logic clk_ref,

  // core domain
  output logic core_reset_n,

  // fabric domain
  output logic fabric_reset_n,
  output logic fabric_run,
  output logic fabric_fifo_rst_n,
  output logic desc_enable,
  output logic report_reset,
  input  logic reset_report_taken,
  input  logic pll_load,
  input  logic outstanding_zero,

  // reference domain
  output logic pll_hold,
  output logic lock_ref,
  input  logic pll_hold_ack
);

  typedef enum logic [2:0] {
    OPEN,
    CLOSED,
    HOLD,
    RELEASE,
    REPORT
  } state_t;

  state_t state;
  state_t state_next;

  logic core_root;
  logic lock_pll;
  logic core_request_n;
  logic ref_request_n;
  logic lock_fabric;
  logic lock_ok;
  logic core_cause;
  logic ref_cause;
  logic core_hold;
  logic fabric_open;
  logic core_alive;
  logic core_alive_fabric;
  logic seen_request;
  logic core_seen;
  logic core_seen_fabric;
  logic hold_ack_fabric;
  logic load_hold;
  logic restart_pending;
  logic restart_acked;
  logic new_cause;
  logic release_ready;
  logic ref_reset_seen;
  logic load_hold_ref;

  // clock roots
  tso_clock_mux u_fabric_clock_mux (
    .clk_functional (fabric_clk),
    .clk_test       (test_clk),
    .test_mode      (test_mode),
    .clk_out        (clk_fabric)
  );

  tso_clock_mux u_ref_clock_mux (
    .clk_functional (ref_clk),
    .clk_test       (test_clk),
    .test_mode      (test_mode),
    .clk_out        (clk_ref)
  );

  // The test clock is selected ahead of the lock synchronizer and the gate,
  // so that both are clocked in shift as well.
  tso_clock_mux u_core_clock_mux (
    .clk_functional (pll_clk),
    .clk_test       (test_clk),
    .test_mode      (test_mode),
    .clk_out        (core_root)
  );

  // The lock goes through a reset synchronizer on the core root, so that the
  // gate closes at once when lock falls, even with the PLL clock stopped, and
  // opens only on an edge of the clock it gates.
  tso_reset_sync u_lock_sync (
    .clk       (core_root),
    .rst_in_n  (pll_lock),
    .test_mode (test_mode),
    .rst_out_n (lock_pll)
  );

  tso_clock_gate u_core_clock_gate (
    .clk_in      (core_root),
    .enable      (lock_pll),
    .test_enable (test_mode),
    .clk_out     (clk_core)
  );

  // fabric domain synchronizers
  tso_reset_sync u_fabric_reset_sync (
    .clk       (clk_fabric),
    .rst_in_n  (fabric_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fabric_reset_n)
  );

  tso_reset_sync u_core_request_sync (
    .clk       (clk_fabric),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_request_n)
  );

  tso_reset_sync u_ref_request_sync (
    .clk       (clk_fabric),
    .rst_in_n  (ref_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ref_request_n)
  );

  tso_sync u_lock_fabric_sync (
    .clk      (clk_fabric),
    .async_in (pll_lock),
    .sync_out (lock_fabric)
  );

  tso_sync u_alive_sync (
    .clk      (clk_fabric),
    .async_in (core_alive),
    .sync_out (core_alive_fabric)
  );

  tso_sync u_seen_sync (
    .clk      (clk_fabric),
    .async_in (core_seen),
    .sync_out (core_seen_fabric)
  );

  tso_sync u_hold_ack_sync (
    .clk      (clk_fabric),
    .async_in (pll_hold_ack),
    .sync_out (hold_ack_fabric)
  );

  // The reset synchronizers assert their outputs asynchronously, so each
  // cause is registered once before the state machine decides on it.
  always_ff @(posedge clk_fabric) begin
    core_cause <= ~core_request_n;
    ref_cause  <= ~ref_request_n;
  end

  assign lock_ok   = lock_fabric | test_mode;
  assign new_cause = core_cause | ref_cause | ~lock_ok | pll_load;

  // The fabric halves stop on the edge after a cause is seen, one edge
  // before the state machine itself closes, and at once on a fabric reset.
  assign fabric_run = fabric_open & ~new_cause & fabric_reset_n;

  // PLL restart bookkeeping
  always_ff @(posedge clk_fabric) begin
    if (!fabric_reset_n) begin
      load_hold       <= 1'b0;
      restart_pending <= 1'b0;
      restart_acked   <= 1'b0;
    end else begin
      if (pll_load) begin
        load_hold <= 1'b1;
      end else if (hold_ack_fabric) begin
        load_hold <= 1'b0;
      end

      if (ref_cause || pll_load) begin
        restart_pending <= 1'b1;
      end else if (restart_pending && restart_acked && !load_hold) begin
        restart_pending <= 1'b0;
      end

      if (restart_pending && restart_acked && !load_hold && !ref_cause && !pll_load) begin
        restart_acked <= 1'b0;
      end else if (restart_pending && hold_ack_fabric) begin
        restart_acked <= 1'b1;
      end
    end
  end

  // core reset sequence
  assign release_ready = ~new_cause & ~restart_pending & ~load_hold & outstanding_zero & seen_request & core_seen_fabric;

  always_comb begin
    state_next = state;
    case (state)
      OPEN: begin
        if (new_cause) begin
          state_next = CLOSED;
        end
      end
      CLOSED: begin
        state_next = HOLD;
      end
      HOLD: begin
        if (release_ready) begin
          state_next = RELEASE;
        end
      end
      RELEASE: begin
        if (new_cause) begin
          state_next = CLOSED;
        end else if (core_alive_fabric) begin
          state_next = REPORT;
        end
      end
      REPORT: begin
        if (new_cause) begin
          state_next = CLOSED;
        end else if (reset_report_taken) begin
          state_next = OPEN;
        end
      end
      default: begin
        state_next = HOLD;
      end
    endcase
  end

  always_ff @(posedge clk_fabric) begin
    if (!fabric_reset_n) begin
      state        <= HOLD;
      core_hold    <= 1'b1;
      fabric_open  <= 1'b0;
      desc_enable  <= 1'b0;
      report_reset <= 1'b0;
    end else begin
      state        <= state_next;
      core_hold    <= (state_next == HOLD);
      fabric_open  <= (state_next == OPEN) || (state_next == REPORT);
      desc_enable  <= (state_next == OPEN);
      report_reset <= (state_next == REPORT);
    end
  end

  // The fabric halves are cleared on the first edge in HOLD, with the core
  // reset already asserted, and stay cleared until the core is seen running.
  always_ff @(posedge clk_fabric) begin
    if (!fabric_reset_n) begin
      fabric_fifo_rst_n <= 1'b0;
    end else if (state == HOLD) begin
      fabric_fifo_rst_n <= 1'b0;
    end else if ((state == RELEASE) && (state_next == REPORT)) begin
      fabric_fifo_rst_n <= 1'b1;
    end
  end

  // Seen-in-reset handshake
  // The request rises once the fabric halves are cleared and the answer to
  // the last request has gone, and falls when HOLD ends. The answer is a
  // chain on the core clock that the low request clears at once, so it rises
  // only after two gated core edges that followed the request, from any
  // power-up state.
  always_ff @(posedge clk_fabric) begin
    if (!fabric_reset_n) begin
      seen_request <= 1'b0;
    end else begin
      seen_request <= (state == HOLD) & ~fabric_fifo_rst_n & (seen_request | ~core_seen_fabric);
    end
  end

  tso_reset_sync u_seen_chain (
    .clk       (clk_core),
    .rst_in_n  (seen_request),
    .test_mode (test_mode),
    .rst_out_n (core_seen)
  );

  // A fabric reset asserts the core reset at once, while the fabric side
  // takes its handshakes down at once through the port gates.
  tso_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (fabric_reset_n & ~core_hold),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  // Cleared at once by the core reset, so it never says running before the
  // core has left reset, whatever its power-up state.
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
    end
  end

  // ref_rst_n reaches the reference domain through two flops on purpose. It
  // arrives long after the core reset, so the PLL never moves under a running
  // core.
  tso_sync u_ref_reset_sync (
    .clk      (clk_ref),
    .async_in (~ref_rst_n),
    .sync_out (ref_reset_seen)
  );

  tso_sync u_load_hold_sync (
    .clk      (clk_ref),
    .async_in (load_hold),
    .sync_out (load_hold_ref)
  );

  tso_sync u_lock_ref_sync (
    .clk      (clk_ref),
    .async_in (pll_lock),
    .sync_out (lock_ref)
  );

  assign pll_hold = (ref_reset_seen | load_hold_ref) & ~test_mode;

endmodule
