RTL of ECO 1: a PLL_CFG write whose dividers equal those that the PLL runs with is taken
and loads no settings. Applied with patch -p1 to a copy of the sources.

--- a/rtl/top/tso_cfg.sv
+++ b/rtl/top/tso_cfg.sv
@@ -21,6 +21,7 @@
   input  logic [3:0]   port_full,
 
   output logic [11:0]  pll_config,
+  input  logic [11:0]  pll_running,
   output logic         pll_load
 );
 
@@ -111,6 +112,11 @@
   end
 
   // PLL_CFG
+  // A write always takes the register, which the PLL control fetches on its
+  // next start. It loads only where it differs from the dividers that the PLL
+  // runs with: pll_running comes straight from the PLL control's registers on
+  // the reference clock, which stand still while the fabric side is open, and
+  // a fabric reset alone leaves them as they are.
   always_ff @(posedge clk) begin
     if (!fabric_reset_n) begin
       pll_config <= PLL_CFG_RESET;
@@ -119,7 +125,7 @@
       pll_load <= 1'b0;
       if (pop && is_register && (head[115:108] == PLL_CFG_ADDRESS)) begin
         pll_config <= head[11:0];
-        pll_load   <= 1'b1;
+        pll_load   <= (head[11:0] != pll_running);
       end
     end
   end
--- a/rtl/top/tso_top.sv
+++ b/rtl/top/tso_top.sv
@@ -225,6 +225,7 @@
     .port_data      (fifo_data),
     .port_full      (fifo_full),
     .pll_config     (pll_config),
+    .pll_running    ({pll_reference_divider, pll_feedback_divider}),
     .pll_load       (pll_load)
   );
 
