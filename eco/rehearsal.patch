Rehearsal patch, never released. It exercises the ECO scripts with a
change of a late fix's size (one flip-flop and a few gates inside
u_peak): a done pulse of the fraction step is held off in the cycle
after another one. Two done pulses never come in consecutive cycles,
so the function at the ports is not expected to change.

--- a/rtl/channel/pca_peak.sv
+++ b/rtl/channel/pca_peak.sv
@@ -205,6 +205,7 @@
   logic               divide_q;
   logic [8:0]         frac_q;
   logic               done_q;
+  logic               done_hold_q;
 
   // A peak at lag 0 or 16 skips the divider and ends with a zero fraction
   assign edge_peak = (peak_lag_q == 5'd0) || (peak_lag_q == 5'(LAST_LAG));
@@ -261,6 +262,18 @@
           frac_q <= {1'b0, quotient};
         end
       end
+      if (done_hold_q) begin
+        done_q <= 1'b0;
+      end
+    end
+  end
+
+  // A done pulse is never repeated in the next cycle
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      done_hold_q <= 1'b0;
+    end else begin
+      done_hold_q <= done_q;
     end
   end
 
