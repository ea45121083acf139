diff --git a/rtl/apb_regs.sv b/rtl/apb_regs.sv
index ad4b309..1081520 100644
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -71,7 +71,7 @@ module apb_regs (
 
   // ID: bits 31:8 are the design's, bits 7:0 the metal revision
   localparam logic [23:0] ID_DESIGN = 24'h43_5052;
-  localparam logic [7:0] ID_REVISION = 8'h01;
+  localparam logic [7:0] ID_REVISION = 8'h02;
 
   localparam cpr_pkg::settings_t SETTINGS_RESET = '{
     seed_threshold: 16'h0100,
diff --git a/rtl/frame_control.sv b/rtl/frame_control.sv
index a5d5a09..5d10475 100644
--- a/rtl/frame_control.sv
+++ b/rtl/frame_control.sv
@@ -363,7 +363,9 @@ module frame_control #(
       rejected_sample <= rejected_count;
       cluster_count <= cluster_count + 32'(accepted_sample);
       reject_count <= reject_count + 32'(rejected_sample);
-      if (drop_beat) begin
+      // saturates at 0xFFFF, so that a long run of dropped beats never reads as a small count;
+      // the beat is dropped all the same (fifo_ready)
+      if (drop_beat && dropped_beats != 16'hFFFF) begin
         dropped_beats <= dropped_beats + 16'd1;
       end
     end
