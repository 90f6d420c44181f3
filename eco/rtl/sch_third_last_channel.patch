Revision B, SCH: a sector is also ineligible when its channel is that of the third-last pick
--- a/rtl/sch/rsv_sch_pick.sv
+++ b/rtl/sch/rsv_sch_pick.sv
@@ -1,7 +1,7 @@
 // Sector scheduler: candidate table, channel history, write credits and rotating pick
 //
 // Every cycle we pick one of the sixteen candidates whose channel holds a write credit and was
-// not written in the last two pick cycles. The pick, the history shift, the credit decrement,
+// not written in the last three pick cycles. The pick, the history shift, the credit decrement,
 // the pointer move and the entry removal all land at the same edge, so this is a one-cycle loop.
 // The credit counters lag the pick by one cycle, so only a ready flag for each channel is inside
 // the loop, and the picked address is read out of the table in the next cycle.
@@ -50,6 +50,8 @@
 
   logic                last_valid;
   logic [2:0]          last_channel;
+  logic                older_valid;
+  logic [2:0]          older_channel;
   logic [7:0]          blocked;
 
   logic [7:0]          channel_open;
@@ -173,20 +175,26 @@
   end
 
   // channel history and blocked-channel mask
-  // The mask blocks this cycle's pick and the one before it. Keep any wider spacing in this
-  // block: a third history entry only adds one more decoded term to each mask bit.
+  // The mask blocks this cycle's pick and the two before it, so same-channel picks are at least
+  // four cycles apart. The two older entries are decoded from flops and ORed together before
+  // they meet the pick, which keeps the loop at one OR term per mask bit. older_channel has no
+  // reset, since older_valid qualifies it, and that saves the spare gates of a reset.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       last_valid <= 1'b0;
       last_channel <= '0;
+      older_valid <= 1'b0;
       blocked <= '0;
     end else begin
       last_valid <= pick_any;
       last_channel <= encode_channel(pick_channel);
+      older_valid <= last_valid;
       for (int c = 0; c < CHANNELS; c++) begin
-        blocked[c] <= pick_channel[c] | (last_valid && last_channel == 3'(c));
+        blocked[c] <= pick_channel[c]
+                      | ((last_valid && last_channel == 3'(c)) || (older_valid && older_channel == 3'(c)));
       end
     end
+    older_channel <= last_channel;
   end
 
   // pointer, entry removal and pick outputs
--- a/rtl/sch/rsv_sch_write_stage.sv
+++ b/rtl/sch/rsv_sch_write_stage.sv
@@ -178,5 +178,9 @@
   a_channel_spacing_2: assert property (@(posedge clk) disable iff (!rst_port_n)
     out_valid && $past(out_valid, 2) |-> channel_of(wr_addr[14:0]) != channel_of($past(wr_addr[14:0], 2)));
 `endif
+`ifndef RSV_NO_ASSERTIONS
+  a_channel_spacing_3: assert property (@(posedge clk) disable iff (!rst_port_n)
+    out_valid && $past(out_valid, 3) |-> channel_of(wr_addr[14:0]) != channel_of($past(wr_addr[14:0], 3)));
+`endif
 
 endmodule
