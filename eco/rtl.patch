--- a/rtl/mikulov_ssc.sv
+++ b/rtl/mikulov_ssc.sv
@@ -65,6 +65,7 @@
 
     // Configuration
     logic                        cfg_run;
+    logic                        cfg_weight_hold;
     logic [CONTEXT_COUNT-1:0]    cfg_active;
     logic [3:0]                  cfg_soft_shift;
     logic [1:0]                  cfg_comb_shift;
@@ -301,6 +302,7 @@
         .rsp_toggle             (rsp_toggle),
         .rsp_rdata              (rsp_rdata),
         .cfg_run                (cfg_run),
+        .cfg_weight_hold        (cfg_weight_hold),
         .cfg_active             (cfg_active),
         .cfg_soft_shift         (cfg_soft_shift),
         .cfg_comb_shift         (cfg_comb_shift),
@@ -562,6 +564,7 @@
         .sweep_antenna    (sweep_antenna),
         .cfg_mom_log2     (cfg_mom_log2),
         .cfg_weight_shift (cfg_weight_shift),
+        .cfg_weight_hold  (cfg_weight_hold),
         .moment_toggle    (moment_toggle),
         .read_antenna     (estimator_read_antenna),
         .snapshot_sum_abs (snapshot_sum_abs),
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -25,6 +25,7 @@
     output logic [31:0]                 rsp_rdata,
 
     output logic                        cfg_run,
+    output logic                        cfg_weight_hold,
     output logic [CONTEXT_COUNT-1:0]    cfg_active,
     output logic [3:0]                  cfg_soft_shift,
     output logic [1:0]                  cfg_comb_shift,
@@ -85,7 +86,7 @@
 
     // A metal-only change that moves a revision strap must flip its bit here
     // too, so that the RTL stays equal to the layout.
-    localparam logic [7:0] METAL_STRAPS = 8'h00;
+    localparam logic [7:0] METAL_STRAPS = 8'h01;
 
     logic request_pending;
     logic take;
@@ -200,10 +201,12 @@
     always_ff @(posedge control_clock or negedge rst_n) begin
         if (!rst_n) begin
             cfg_run <= 1'b0;
+            cfg_weight_hold <= 1'b0;
             ant_enable <= '1;
         end else if (write_control) begin
             if (req_wstrb[0]) begin
                 cfg_run <= req_wdata[0];
+                cfg_weight_hold <= req_wdata[1];
             end
             if (req_wstrb[1]) begin
                 ant_enable <= req_wdata[8 +: CONTEXT_COUNT];
@@ -541,6 +544,7 @@
                 ADDR_ID: read_data = ID_VALUE;
                 ADDR_CONTROL: begin
                     read_data[0] = cfg_run;
+                    read_data[1] = cfg_weight_hold;
                     read_data[8 +: CONTEXT_COUNT] = ant_enable;
                 end
                 ADDR_SHIFTS: begin
--- a/rtl/snr_estimator.sv
+++ b/rtl/snr_estimator.sv
@@ -19,6 +19,7 @@
   // configuration
   input  logic [3:0]               cfg_mom_log2,
   input  logic [3:0]               cfg_weight_shift,
+  input  logic                     cfg_weight_hold,
 
   // context read
   input  logic [CONTEXT_COUNT-1:0] moment_toggle,
@@ -168,8 +169,9 @@
     end
   end
 
-  // write port, also the sweep's
-  assign weight_write = sweep | (phase == WRITE_PHASE);
+  // write port, also the sweep's. While the weights are held, an estimate
+  // still runs its twelve cycles but writes nothing.
+  assign weight_write = sweep | ((phase == WRITE_PHASE) & !cfg_weight_hold);
   assign weight_antenna = sweep ? sweep_antenna : pointer;
   assign weight_value = sweep ? INITIAL_WEIGHT : saturated ? 6'd63 : quotient;
 
