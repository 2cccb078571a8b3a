diff --git a/rtl/cpc.sv b/rtl/cpc.sv
index 597253f..fc66e26 100644
--- a/rtl/cpc.sv
+++ b/rtl/cpc.sv
@@ -38,6 +38,7 @@ module cpc #(
   logic         core_reset_q;
 
   logic         enable;
+  logic         stream_enable;
   logic [3:0]   cost_shift;
   logic         frame_error_clear;
   logic         core_idle;
@@ -157,6 +158,7 @@ module cpc #(
     .s_axi_rvalid       (s_axi_rvalid),
     .s_axi_rready       (s_axi_rready),
     .enable             (enable),
+    .stream_enable      (stream_enable),
     .cost_shift         (cost_shift),
     .frame_error_clear  (frame_error_clear),
     .core_reset         (core_reset_q),
@@ -183,7 +185,7 @@ module cpc #(
     .ctu_in_valid       (ctu_in_valid),
     .ctu_in_last        (ctu_in_last),
     .ctu_in_ready       (ctu_in_ready),
-    .enable             (enable),
+    .enable             (stream_enable),
     .cost_shift         (cost_shift),
     .frame_error_clear  (frame_error_clear),
     .ctu_ram_request    (ingest_request),
diff --git a/rtl/cpc_regs.sv b/rtl/cpc_regs.sv
index 1a05e26..9d9e71b 100644
--- a/rtl/cpc_regs.sv
+++ b/rtl/cpc_regs.sv
@@ -25,6 +25,7 @@ module cpc_regs #(
   output logic        s_axi_rvalid,
   input  logic        s_axi_rready,
   output logic        enable,
+  output logic        stream_enable,
   output logic [3:0]  cost_shift,
   output logic        frame_error_clear,
   input  logic        core_reset,
@@ -56,6 +57,7 @@ module cpc_regs #(
 
   logic        cfg_rst;
   logic [7:0]  revision;
+  logic        halt_on_error;
 
   logic        core_reset_seen;
   logic        core_idle_seen;
@@ -115,7 +117,7 @@ module cpc_regs #(
 
   // revision byte, metal-programmable
   cpc_revision #(
-    .VALUE (8'h01)
+    .VALUE (8'h02)
   ) u_revision (
     .value (revision)
   );
@@ -244,11 +246,13 @@ module cpc_regs #(
   always_ff @(posedge cfg_clk) begin
     if (cfg_rst) begin
       enable <= 1'b0;
+      halt_on_error <= 1'b0;
       cost_shift <= 4'd0;
       frame_error_clear <= 1'b0;
     end else begin
       if (register_write & (write_address == 12'(CTRL)) & write_strobe[0]) begin
         enable <= write_data[0];
+        halt_on_error <= write_data[1];
       end
       if (register_write & (write_address == 12'(COST_SHIFT)) & write_strobe[0]) begin
         cost_shift <= write_data[3:0];
@@ -257,11 +261,16 @@ module cpc_regs #(
     end
   end
 
+  // A frame error holds the next CTU at beat 0 while HALT_ON_ERROR is set.
+  // The core's own flag is used, not its sampled copy, so the halt takes
+  // hold a fixed number of clk edges after the dropping beat.
+  assign stream_enable = enable & ~(halt_on_error & frame_error);
+
   // register reads
   always_comb begin
     case (read_address[2:0])
       ID: register_value = {16'h4350, revision, 8'(MAC_COLUMNS)};
-      CTRL: register_value = {31'd0, enable};
+      CTRL: register_value = {30'd0, halt_on_error, enable};
       STATUS: register_value = {29'd0, core_reset_seen, frame_error_seen, core_idle_seen};
       COST_SHIFT: register_value = {28'd0, cost_shift};
       CTU_COUNT: register_value = ctu_count_seen;
