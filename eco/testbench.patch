Release 1.1: the testbench expects LOOP_GAINS to reset to 0x706060, and the regs
run goes on with the workload from SHIFTS and LOOP_GAINS at their reset values
(test set "reset"). The workload's watchdog counts from the start of its set.

--- a/tb/mikulov_ssc_tb.sv
+++ b/tb/mikulov_ssc_tb.sv
@@ -1403,7 +1403,7 @@
 
   // Runs
   // Sustained peak: every antenna at full rate, decoder always ready
-  task automatic run_workload();
+  task automatic run_workload(string name = "workload");
     int first;
     int last;
     longint window_start;
@@ -1411,9 +1411,9 @@
     realtime start_time;
     realtime end_time;
     real rate;
-    load_case("workload");
+    load_case(name);
     account_words_on = 1;
-    watchdog_cycles = longint'(stimulus.size()) + 15000;
+    watchdog_cycles = cycle + longint'(stimulus.size()) + 15000;
     reset_both();
     program_config();
     ready_mode = READY_HIGH;
@@ -2313,7 +2313,7 @@
       REG_SHIFTS:      return 32'h0805_0204;
       REG_SUBCARRIER:  return 32'h0020_0000;
       REG_SYMBOL:      return 32'h0020_0000;
-      REG_LOOP_GAINS:  return 32'h00A8_C6B5;
+      REG_LOOP_GAINS:  return 32'h0070_6060;
       REG_TIMEOUT:     return 32'h0000_0400;
       default:         return (address >= REG_WEIGHT && address < REG_WEIGHT + 12'h20) ? 32'd16 : 32'h0;
     endcase
@@ -2848,6 +2848,8 @@
     wait (run_start);
     if (test_name == "regs") begin
       run_regs();
+      // the workload with SHIFTS and LOOP_GAINS left at their reset values
+      run_workload("reset");
       finish_run();
     end
   end
