Release 1.1: the testbench expects LOOP_GAINS to reset to 0x706060, and runs the
workload with SHIFTS and LOOP_GAINS left at their reset values (test set "reset").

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
@@ -1411,7 +1411,7 @@
     realtime start_time;
     realtime end_time;
     real rate;
-    load_case("workload");
+    load_case(name);
     account_words_on = 1;
     watchdog_cycles = longint'(stimulus.size()) + 15000;
     reset_both();
@@ -2313,7 +2313,7 @@
       REG_SHIFTS:      return 32'h0805_0204;
       REG_SUBCARRIER:  return 32'h0020_0000;
       REG_SYMBOL:      return 32'h0020_0000;
-      REG_LOOP_GAINS:  return 32'h00A8_C6B5;
+      REG_LOOP_GAINS:  return 32'h0070_6060;
       REG_TIMEOUT:     return 32'h0000_0400;
       default:         return (address >= REG_WEIGHT && address < REG_WEIGHT + 12'h20) ? 32'd16 : 32'h0;
     endcase
@@ -2763,7 +2763,7 @@
         probe_status();
       join_none
     if (!(test_name inside {"workload", "stall", "bist", "core_reset", "reg_reset", "tags", "lag", "timeout", "regs",
-                            "grid", "short", "bist_full"})) begin
+                            "grid", "short", "bist_full", "reset_workload"})) begin
       fail($sformatf("unknown test %s", test_name));
       finish_run();
     end
@@ -2778,6 +2778,15 @@
       finish_run();
     end
   end
+
+  // The workload with SHIFTS and LOOP_GAINS left at their reset values
+  initial begin
+    wait (run_start);
+    if (test_name == "reset_workload") begin
+      run_workload("reset");
+      finish_run();
+    end
+  end
 
   initial begin
     wait (run_start);
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -1,4 +1,5 @@
 +test=workload
++test=reset_workload
 +test=stall
 +test=bist
 +test=bist_full
