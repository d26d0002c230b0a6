--- a/rtl/sqm_engine_context.sv
+++ b/rtl/sqm_engine_context.sv
@@ -442,8 +442,8 @@
       status_discards <= '0;
       status_lost     <= '0;
     end else begin
-      status_discards <= status_discards + {15'd0, discard};
-      status_lost     <= status_lost + {15'd0, lost_now};
+      status_discards <= status_discards + {15'd0, discard & (status_discards != 16'hFFFF)};
+      status_lost     <= status_lost + {15'd0, lost_now & (status_lost != 16'hFFFF)};
     end
   end
 
--- a/rtl/sqm_global_regs.sv
+++ b/rtl/sqm_global_regs.sv
@@ -133,6 +133,7 @@
   logic [SUM_WIDTH-1:0] lost_count;
   logic [SUM_WIDTH-1:0] lost_sum;
   logic [31:0]          lost_epochs;
+  logic [32:0]          lost_total;
   logic                 lost_clk;
 
   always_comb begin
@@ -159,11 +160,14 @@
     .gated_clk   (lost_clk)
   );
 
+  // The count holds at all ones until the core reset clears it
+  assign lost_total = {1'b0, lost_epochs} + 33'(lost_sum);
+
   always_ff @(posedge lost_clk or negedge rst_n) begin
     if (!rst_n) begin
       lost_epochs <= '0;
     end else begin
-      lost_epochs <= lost_epochs + 32'(lost_sum);
+      lost_epochs <= lost_total[32] ? 32'hFFFF_FFFF : lost_total[31:0];
     end
   end
 
--- a/rtl/sqm_lane_rx.sv
+++ b/rtl/sqm_lane_rx.sv
@@ -227,6 +227,7 @@
   // --------------------------------------------------------------------------
   logic [N_LANES-1:0] misaligned_q;
   logic [2:0]         misaligned_lanes;
+  logic [8:0]         misalign_sum;
 
   always_comb begin
     misaligned_lanes = '0;
@@ -235,6 +236,9 @@
     end
   end
 
+  // Both counts hold at all ones until the core reset clears them
+  assign misalign_sum = {1'b0, misalign_count} + 9'(misaligned_lanes);
+
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       misaligned_q   <= '0;
@@ -242,10 +246,10 @@
       misalign_count <= '0;
     end else begin
       misaligned_q <= misaligned;
-      if (restart || realign_q) begin
+      if ((restart || realign_q) && restart_count != 8'hFF) begin
         restart_count <= restart_count + 8'd1;
       end
-      misalign_count <= misalign_count + 8'(misaligned_lanes);
+      misalign_count <= misalign_sum[8] ? 8'hFF : misalign_sum[7:0];
     end
   end
 
