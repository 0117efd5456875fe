Release 1.1: LOOP_GAINS resets to 0x706060, with which every loop locks on the nominal signal

--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -220,7 +220,7 @@
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            cfg_loop_gains <= 24'hA8C6B5;
+            cfg_loop_gains <= 24'h706060;
         end else if (write_gains) begin
             cfg_loop_gains <= (cfg_loop_gains & ~byte_mask[23:0]) | (req_wdata[23:0] & byte_mask[23:0]);
         end
