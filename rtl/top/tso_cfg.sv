// Configuration decode and packet steering on the fabric clock.
// Beats enter a two-entry buffer behind a registered desc_ready. A register
// write is taken here. Every other packet goes, beats in order, to the
// descriptor FIFO of the port in its command beat, and the eight data beats of
// a template follow their command to the same port.
module tso_cfg
  import tso_pkg::*;
(
  input  logic         test_mode,
  input  logic         clk,
  input  logic         fabric_reset_n,
  input  logic         open,
  input  logic         desc_enable,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,

  output logic [3:0]   port_push,
  output logic [127:0] port_data,
  input  logic [3:0]   port_full,

  output logic [11:0]  pll_config,
  input  logic [11:0]  pll_running,
  output logic         pll_load
);

  localparam logic [7:0]  PLL_CFG_ADDRESS = 8'h00;
  localparam logic [11:0] PLL_CFG_RESET   = {4'd2, 8'd15};

  logic [1:0][127:0] entry;
  logic              ready;
  logic              write_slot;
  logic              read_slot;
  logic [127:0]      head;
  logic [1:0]        count;
  logic [1:0]        count_next;
  logic              accept;
  logic              pop;

  logic [3:0]        head_type;
  logic [1:0]        head_port;
  logic [3:0]        template_left;
  logic [1:0]        template_port;
  logic              in_template;
  logic [1:0]        target_port;
  logic              is_register;

  // The two buffer slots are written and read in turn, so that a beat is
  // stored on desc_valid alone and the steering decision only moves the
  // read slot.
  assign accept     = desc_valid & desc_ready;

  // A fabric reset takes desc_ready down at once.
  assign desc_ready = ready & fabric_reset_n;
  assign count_next = count + 2'(accept) - 2'(pop);
  assign head       = entry[read_slot];

  always_ff @(posedge clk) begin
    if (!open) begin
      count      <= '0;
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
      ready      <= 1'b0;
    end else begin
      count      <= count_next;
      write_slot <= write_slot ^ accept;
      read_slot  <= read_slot ^ pop;
      ready      <= desc_enable & (count_next != 2'd2);
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    tso_load_register #(
      .WIDTH (128)
    ) u_entry (
      .clk       (clk),
      .test_mode (test_mode),
      .load      (accept && (write_slot == 1'(slot))),
      .d         (desc_data),
      .q         (entry[slot])
    );
  end

  // steering
  assign head_type   = head[127:124];
  assign head_port   = head[123:122];
  assign in_template = (template_left != '0);
  assign target_port = in_template ? template_port : head_port;
  assign is_register = ~in_template & (head_type == PKT_REGISTER);
  assign pop         = open & (count != 2'd0) & (is_register | ~port_full[target_port]);
  assign port_data   = head;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      port_push[p] = pop & ~is_register & (target_port == 2'(p));
    end
  end

  always_ff @(posedge clk) begin
    if (!open) begin
      template_left <= '0;
      template_port <= '0;
    end else if (pop) begin
      if (in_template) begin
        template_left <= template_left - 1'b1;
      end else if (head_type == PKT_TEMPLATE) begin
        template_left <= 4'(TEMPLATE_BEATS);
        template_port <= head_port;
      end
    end
  end

  // PLL_CFG
  // A write always takes the register, which the PLL control fetches on its
  // next start. It loads only where it differs from the dividers that the PLL
  // runs with: pll_running comes straight from the PLL control's registers on
  // the reference clock, which stand still while the fabric side is open, and
  // a fabric reset alone leaves them as they are.
  always_ff @(posedge clk) begin
    if (!fabric_reset_n) begin
      pll_config <= PLL_CFG_RESET;
      pll_load   <= 1'b0;
    end else begin
      pll_load <= 1'b0;
      if (pop && is_register && (head[115:108] == PLL_CFG_ADDRESS)) begin
        pll_config <= head[11:0];
        pll_load   <= (head[11:0] != pll_running);
      end
    end
  end

endmodule
