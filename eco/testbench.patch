--- a/tb/mikulov_ssc_tb.sv
+++ b/tb/mikulov_ssc_tb.sv
@@ -35,6 +35,11 @@
   localparam int ANTENNAS = 8;
   localparam int AXI_PATIENCE = 400;
 
+  // Release 1.4
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_1301;
+  localparam logic [31:0] CONTROL_RUN = 32'h0000_0001;
+  localparam logic [31:0] CONTROL_WEIGHT_HOLD = 32'h0000_0002;
+
   // Clocks
   real period_ns;
   logic core_clk;
@@ -199,6 +204,15 @@
   word_queue_t expected_words;
   word_queue_t final_words;
   word_queue_t midrun_words;
+  word_queue_t host_words;
+  bit host_done;
+
+  // host.memh operations, and the cycles after its word in which the model lets each one act
+  localparam logic [31:0] HOST_WRITE = 32'd1;
+  localparam logic [31:0] HOST_READ = 32'd2;
+  localparam logic [31:0] HOST_REG_RESET = 32'd3;
+  localparam int HOST_WINDOW = 24;
+  localparam int MIDRUN_WINDOW = 20;
 
   function automatic bit is_hex_digit(byte c);
     return (c >= "0" && c <= "9") || (c >= "a" && c <= "f") || (c >= "A" && c <= "F");
@@ -875,6 +889,7 @@
 
   sample_source_t sample_source;
   int stimulus_position;
+  longint stimulus_start_cycle;
   longint stimulus_end_cycle;
 
   // Slot counter model for the bench's own sample patterns
@@ -1048,6 +1063,8 @@
             smp_slot = stimulus[stimulus_position][27:24];
             smp_i = stimulus[stimulus_position][23:12];
             smp_q = stimulus[stimulus_position][11:0];
+            if (stimulus_position == 0)
+              stimulus_start_cycle = cycle;
             if (stimulus_position == stimulus.size() - 1)
               stimulus_end_cycle = cycle;
           end else begin
@@ -1110,6 +1127,7 @@
   int axi_response_delay;
   logic [31:0] axi_rdata;
   logic [1:0] axi_response;
+  longint axi_accept_cycle;
 
   task automatic reg_edge();
     @(negedge core_clk);
@@ -1161,6 +1179,8 @@
       end
       aw_take = s_axi_awvalid && s_axi_awready;
       w_take = s_axi_wvalid && s_axi_wready;
+      if (aw_take)
+        axi_accept_cycle = cycle + 1;
       reg_edge();
       if (aw_take) begin
         aw_done = 1;
@@ -1205,6 +1225,8 @@
       s_axi_arvalid = 1'b1;
       s_axi_araddr = axi_address;
       ar_take = s_axi_arready;
+      if (ar_take)
+        axi_accept_cycle = cycle + 1;
       reg_edge();
       if (ar_take)
         break;
@@ -2054,7 +2076,7 @@
 
   task automatic run_core_reset();
     load_case("workload");
-    watchdog_cycles = 70000;
+    watchdog_cycles = 90000;
     reset_both();
     read_value(REG_ID, id_value);
     program_config();
@@ -2093,9 +2115,49 @@
 
     // Scan test mode bypasses the synchronizer
     core_reset_during(1, 0, 1, 1);
+
+    hold_across_core_reset();
     run_done = 1;
   endtask
 
+  // WEIGHT_HOLD set with RUN once the estimator has written weights: they keep their values for two
+  // moment windows, and a core reset clears the hold with the rest of CONTROL and returns every weight
+  // to 16. The stream is not judged once the hold is set, because the model's weights move on.
+  task automatic hold_across_core_reset();
+    logic [31:0] control;
+    logic [5:0] held[ANTENNAS];
+    logic [5:0] weights[ANTENNAS];
+    int estimated;
+    program_config();
+    ready_mode = READY_HIGH;
+    start_traffic(CHECK_EXACT);
+    wait_outputs(100, 20000);
+    checker_restart(CHECK_NONE);
+    property_on = 0;
+    control = {16'h0, ant_enable, 8'h00} | CONTROL_RUN | CONTROL_WEIGHT_HOLD;
+    write_ok(REG_CONTROL, control);
+    expect_register(REG_CONTROL, control, "CONTROL with RUN and WEIGHT_HOLD");
+    read_weights(held);
+    estimated = 0;
+    for (int a = 0; a < ANTENNAS; a++)
+      if (held[a] != 6'd16)
+        estimated++;
+    if (estimated == 0)
+      fail("no weight was estimated before the hold");
+    // Two of the workload's moment windows (32 symbols each) and a margin: every antenna estimates again
+    wait_cycles(2 * 32 * 64 + 200);
+    read_weights(weights);
+    for (int a = 0; a < ANTENNAS; a++)
+      if (weights[a] != held[a])
+        fail($sformatf("WEIGHT[%0d] went from %0d to %0d under WEIGHT_HOLD", a, held[a], weights[a]));
+
+    core_reset_during(0, 0, 1, 0);
+    read_weights(weights);
+    for (int a = 0; a < ANTENNAS; a++)
+      if (weights[a] != 6'd16)
+        fail($sformatf("WEIGHT[%0d] reads %0d after a core reset under WEIGHT_HOLD", a, weights[a]));
+  endtask
+
   // Register domain reset alone, with a write in flight
   task automatic reg_reset_during(input int lead);
     logic [1:0] response;
@@ -2162,7 +2224,7 @@
     reg_quiet = 0;
     while (axi_busy)
       @(negedge core_clk);
-    expect_register(REG_CONTROL, config_value[int'(REG_CONTROL)] & 32'h0000_FF01, "CONTROL after a register reset");
+    expect_register(REG_CONTROL, config_value[int'(REG_CONTROL)] & 32'h0000_FF03, "CONTROL after a register reset");
   endtask
 
   // A write whose VALIDs rise raise_at register cycles after reg_rst_n falls (negative: before). The
@@ -2338,11 +2400,10 @@
   endtask
 
   // RUN cleared while samples arrive: every slot after the lock is a gap and a discard until RUN
-  // falls. The lock takes the sample registered at the edge at which RUN rises, and the sample
-  // registered at the edge at which it falls is no longer used. We take it that both CONTROL writes
-  // take effect the same number of cycles after their acceptance, so the counts follow from the two
-  // acceptance edges alone. The rise is searched four edges at a time, so tag 0 mismatches the
-  // counter at most three times in a row and no resynchronization comes in.
+  // falls. A CONTROL write takes effect at the first core edge after its acceptance, so RUN rises at
+  // the edge that registers the first sample driven after the acceptance, and the lock must take that
+  // one sample of tag 0. The sample registered at the edge at which RUN falls is no longer used, so the
+  // counts follow from the two acceptance edges.
   task automatic run_fall_counts();
     logic [31:0] status;
     logic [31:0] control;
@@ -2350,7 +2411,6 @@
     logic [31:0] gaps;
     longint rise_taken;
     longint fall_taken;
-    int attempt;
     control = {16'h0, ant_enable, 8'h00};
     checker_restart(CHECK_NONE);
     property_on = 0;
@@ -2362,18 +2422,11 @@
     write_ok(REG_DISCARD, 32'h0);
     write_ok(REG_GAP, 32'h0);
     write_ok(REG_RESYNC, 32'h0);
-    status = 0;
-    for (attempt = 0; attempt < 8 && !status[0]; attempt++) begin
-      wait_cycles(40);
-      control_write_with_window(control | 32'h1, 4 * attempt + 1, 4 * attempt + 4, rise_taken);
-      read_value(REG_STATUS, status);
-      if (!status[0]) begin
-        write_ok(REG_CONTROL, control);
-        sample_source = SAMPLES_OFF;
-      end
-    end
+    wait_cycles(40);
+    control_write_with_window(control | 32'h1, 1, 1, rise_taken);
+    read_value(REG_STATUS, status);
     if (!status[0]) begin
-      fail("the counter did not lock within 32 edges of the write that set RUN");
+      fail("the counter did not lock on the sample registered at the first core edge after the write that set RUN");
       return;
     end
     wait_cycles(200);
@@ -2382,8 +2435,8 @@
     sample_source = SAMPLES_OFF;
     read_value(REG_DISCARD, discards);
     read_value(REG_GAP, gaps);
-    $display("%s: RUN set at edge %0d, the counter locked within edges %0d to %0d after it; RUN cleared at edge %0d",
-             test_name, rise_taken, 4 * attempt - 3, 4 * attempt, fall_taken);
+    $display("%s: RUN set at edge %0d and the counter locked at the edge after it; RUN cleared at edge %0d",
+             test_name, rise_taken, fall_taken);
     $display("%s: %0d discards and %0d gaps, %0d slots between the two writes", test_name, discards, gaps,
              fall_taken - rise_taken - 1);
     if (longint'(discards) != fall_taken - rise_taken - 1 || longint'(gaps) != fall_taken - rise_taken - 1)
@@ -2437,11 +2490,130 @@
         break;
       wait_stimulus_word(int'(midrun_words[n]));
       write_ok(midrun_words[n + 1][11:0], midrun_words[n + 2]);
-      $display("%s: wrote %08h to %03h at stimulus word %0d", test_name, midrun_words[n + 2],
-               midrun_words[n + 1][11:0], midrun_words[n]);
+      $display("%s: wrote %08h to %03h at stimulus word %0d, in effect from word %0d", test_name, midrun_words[n + 2],
+               midrun_words[n + 1][11:0], midrun_words[n], host_landing() + 1);
+      expect_landing(int'(midrun_words[n]), MIDRUN_WINDOW, "midrun write");
     end
   endtask
 
+  // Stimulus word whose cycle ends at the edge that performs the last transfer, the first core edge
+  // after the slave accepted it
+  function automatic longint host_landing();
+    return axi_accept_cycle - stimulus_start_cycle;
+  endfunction
+
+  // The case's results hold for a transfer performed at the end of any cycle from its word to word + window
+  function automatic void expect_landing(int word, int window, string what);
+    longint landing;
+    landing = host_landing();
+    if (landing < longint'(word) || landing > longint'(word + window))
+      fail($sformatf("%s at stimulus word %0d performed at the end of word %0d, outside the %0d cycles that the model allows",
+                     what, word, landing, window));
+  endfunction
+
+  // Host accesses of a set during its stimulus (host.memh): a write, a read compared with the model's
+  // value, or a pulse of reg_rst_n alone. One process performs them in order.
+  task automatic host_sequence();
+    logic [31:0] data;
+    logic [11:0] address;
+    logic [31:0] value;
+    int word;
+    for (int n = 0; n + 3 < host_words.size(); n += 4) begin
+      if (host_words[n] == 32'hFFFF_FFFF)
+        break;
+      word = int'(host_words[n]);
+      address = host_words[n + 2][11:0];
+      value = host_words[n + 3];
+      wait_stimulus_word(word);
+      case (host_words[n + 1])
+        HOST_WRITE: begin
+          write_ok(address, value);
+          expect_landing(word, HOST_WINDOW, $sformatf("write of %08h to %03h", value, address));
+          $display("%s: wrote %08h to %03h at stimulus word %0d, in effect from word %0d", test_name, value, address,
+                   word, host_landing() + 1);
+        end
+        HOST_READ: begin
+          read_value(address, data);
+          expect_landing(word, HOST_WINDOW, $sformatf("read of %03h", address));
+          if (data != value)
+            fail($sformatf("register %03h reads %08h at stimulus word %0d, model %08h", address, data, word, value));
+        end
+        HOST_REG_RESET: begin
+          axi_acquire();
+          reg_edge();
+          reg_rst_n = 1'b0;
+          wait_cycles(10);
+          reg_quiet = 1;
+          wait_cycles(40);
+          reg_edge();
+          reg_rst_n = 1'b1;
+          wait_cycles(9);
+          reg_quiet = 0;
+          axi_busy = 0;
+          $display("%s: reg_rst_n pulsed at stimulus word %0d", test_name, word);
+        end
+        default:
+          fail($sformatf("host.memh: unknown operation %0d at stimulus word %0d", host_words[n + 1], word));
+      endcase
+    end
+    host_done = 1;
+  endtask
+
+  // WEIGHT_HOLD: set with RUN before the lock, released, set again before three antennas fade, kept
+  // through a register domain reset and released again. Stream, FIFO words and every weight read
+  // follow the model. Then one CONTROL write clears RUN and sets WEIGHT_HOLD, and the sweep must
+  // still write every weight to 16.
+  task automatic run_hold();
+    logic [5:0] weights[ANTENNAS];
+    logic [31:0] control;
+    int moved;
+    sample_source = SAMPLES_OFF;
+    load_case("hold");
+    account_words_on = 1;
+    host_words = read_words({case_dir, "/host.memh"}, 1);
+    host_done = 0;
+    watchdog_cycles = cycle + longint'(stimulus.size()) + 15000;
+    run_done = 0;
+    reset_both();
+    program_config();
+    control = config_value[int'(REG_CONTROL)];
+    if ((control & CONTROL_WEIGHT_HOLD) == 0)
+      fail("the hold set's configuration does not set WEIGHT_HOLD");
+    expect_register(REG_CONTROL, control, "CONTROL with RUN and WEIGHT_HOLD written together");
+    ready_mode = READY_HIGH;
+    self_check_mask = int'(ant_enable);
+    start_traffic(CHECK_EXACT);
+    fork
+      host_sequence();
+    join_none
+    check_final();
+    if (!host_done)
+      fail("host.memh was not worked through by the end of the stimulus");
+    expect_no_overrun();
+    expect_register(REG_LOST, 32'd0, "LOST_COUNT");
+    expect_stream_complete();
+
+    read_weights(weights);
+    moved = 0;
+    for (int a = 0; a < ANTENNAS; a++)
+      if (weights[a] != 6'd16)
+        moved++;
+    if (moved == 0)
+      fail("every weight is 16 before the sweep, so the sweep's writes cannot show");
+    sym_drop_ok = 1;
+    control = {16'h0, ant_enable, 8'h00} | CONTROL_WEIGHT_HOLD;
+    write_ok(REG_CONTROL, control);
+    expect_register(REG_CONTROL, control, "CONTROL with RUN cleared and WEIGHT_HOLD set in one write");
+    wait_cycles(2 * ANTENNAS);
+    read_weights(weights);
+    for (int a = 0; a < ANTENNAS; a++)
+      if (weights[a] != 6'd16)
+        fail($sformatf("WEIGHT[%0d] reads %0d with RUN cleared and WEIGHT_HOLD set, not the sweep's 16", a, weights[a]));
+    write_ok(REG_CONTROL, {16'h0, ant_enable, 8'h00});
+    sym_drop_ok = 0;
+    run_done = 1;
+  endtask
+
   // Antennas 0 and then 4 run 254 symbols ahead, so each of their words brings the array under
   // pressure, while groups of three others are parked a symbol ahead. Every FIFO in turn then gets its
   // word just as the alignment could act without it. Which words join an index is left to the RTL, and
@@ -2672,7 +2844,7 @@
   // Registers
   function automatic logic [31:0] register_mask(logic [11:0] address);
     case (address)
-      REG_CONTROL:     return 32'h0000_FF01;
+      REG_CONTROL:     return 32'h0000_FF03;
       REG_SHIFTS:      return 32'h0F0F_030F;
       REG_CARRIER:     return 32'h00FF_FFFF;
       REG_SUBCARRIER:  return 32'h00FF_FFFF;
@@ -2686,7 +2858,7 @@
   function automatic logic [31:0] register_reset(logic [11:0] address);
     case (address)
       REG_ID:          return 32'h4D53_0208;
-      REG_REVISION:    return 32'h0000_1300;
+      REG_REVISION:    return REVISION_VALUE;
       REG_CONTROL:     return 32'h0000_FF00;
       REG_SHIFTS:      return 32'h0805_0204;
       REG_SUBCARRIER:  return 32'h0020_0000;
@@ -2749,7 +2921,7 @@
                        register_reset(address)));
     end
     expect_register(12'h003, 32'h4D53_0208, "ID at an address with low bits set");
-    expect_register(12'h0F6, 32'h0000_1300, "REVISION at an address with low bits set");
+    expect_register(12'h0F6, REVISION_VALUE, "REVISION at an address with low bits set");
     expect_register(12'h005, 32'h0000_FF00, "CONTROL at an address with low bits set");
 
     // Unmapped addresses read 0 and take writes with OKAY
@@ -2798,6 +2970,19 @@
     expect_register(REG_LOOP_GAINS, 32'h0066_BB44, "bytes 1 and 3 strobes");
     axi_write_timed(REG_LOOP_GAINS, 32'hFFFF_FFFF, 4'b0000, 0, 0, 0, response);
     expect_register(REG_LOOP_GAINS, 32'h0066_BB44, "no strobe");
+
+    // WEIGHT_HOLD shares byte lane 0 with RUN and reads back beside it
+    write_ok(REG_CONTROL, 32'h0000_A502);
+    expect_register(REG_CONTROL, 32'h0000_A502, "WEIGHT_HOLD without RUN");
+    axi_write_timed(REG_CONTROL, 32'h0000_3C01, 4'b0010, 0, 0, 0, response);
+    expect_register(REG_CONTROL, 32'h0000_3C02, "CONTROL byte 1 strobe beside WEIGHT_HOLD");
+    axi_write_timed(REG_CONTROL, 32'h0000_C301, 4'b0001, 0, 0, 0, response);
+    expect_register(REG_CONTROL, 32'h0000_3C01, "CONTROL byte 0 strobe, RUN set and WEIGHT_HOLD cleared");
+    axi_write_timed(REG_CONTROL, 32'h0000_C303, 4'b1101, 0, 0, 0, response);
+    expect_register(REG_CONTROL, 32'h0000_3C03, "CONTROL bytes 0, 2 and 3, RUN and WEIGHT_HOLD set");
+    axi_write_timed(REG_CONTROL, 32'hFFFF_FFFC, 4'b0001, 0, 0, 0, response);
+    expect_register(REG_CONTROL, 32'h0000_3C00, "CONTROL byte 0 with only its reserved bits set");
+
     axi_write_timed(REG_CONTROL, 32'h0000_5AFF, 4'b0010, 0, 0, 0, response);
     expect_register(REG_CONTROL, 32'h0000_5A00, "CONTROL byte 1 strobe");
     write_ok(REG_OFFSET + 12'h1C, 32'h0);
@@ -3245,6 +3430,8 @@
     wait (run_start);
     if (test_name == "grid") begin
       run_hand_set("grid", READY_HIGH);
+      // release 1.4's WEIGHT_HOLD on a set of its own
+      run_hold();
       finish_run();
     end
   end
