// Unit testbench of the FIFOs and alignment under leading, lagging and slow antennas
`timescale 1ns / 1ps

module align_tb;

    localparam int ROUND_CYCLES = 64;
    localparam int SLOT_CYCLES = 8;
    localparam int FEED_DELAY = 200;
    localparam int DRAIN_CYCLES = 4000;
    localparam int CAPACITY = 256;
    localparam int BUFFER_WORDS = 512;
    localparam int LOST_MARGIN = 2;
    localparam int REPORT_LIMIT = 5;

    // Expectation of one antenna's word
    localparam int NEVER = 0;
    localparam int MUST = 1;
    localparam int OPEN = 2;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic cfg_run = 1'b0;
    logic [7:0] cfg_active = 8'hFF;
    logic [1:0] cfg_comb_shift = 2'd0;
    logic sts_locked = 1'b0;
    logic sym_wr_valid = 1'b0;
    logic [2:0] sym_wr_antenna = 3'd0;
    logic [31:0] sym_wr_word = 32'd0;
    logic sym_ready = 1'b1;
    logic bist_en = 1'b0;

    logic sym_valid;
    logic [15:0] sym_data;
    logic [15:0] sym_index;
    logic bist_done;
    logic bist_fail;
    logic ev_lost;
    logic ev_late;
    logic [15:0] sts_read_index;
    logic [9:0] sts_out_level;
    logic sts_bist_done;
    logic sts_bist_fail;
    logic [9:0] sts_bist_fail_map;

    memory_side dut (.*);

    always #3.125 clk = !clk;

    logic [8:0] level [8];

    for (genvar a = 0; a < 8; a++) begin : g_level
        assign level[a] = dut.u_fifos.g_fifo[a].count;
    end

    // Scenario
    string scenario;
    int rounds = 0;
    int stall_from = -1;
    int stall_to = -1;
    int plain_lost = -1;
    logic [7:0] protected_set = 8'h00;
    int checks = 0;
    int failures = 0;
    int reported [string];

    task automatic fail(input string kind, input string text);
        failures++;
        if (!reported.exists(kind)) reported[kind] = 0;
        reported[kind]++;
        if (reported[kind] <= REPORT_LIMIT) $display("FAIL %s: %s", scenario, text);
    endtask

    task automatic check(input logic condition, input string kind, input string text);
        checks++;
        if (!condition) fail(kind, text);
    endtask

    function automatic bit known_scenario(input string name);
        case (name)
            "none", "fast", "slow", "restart_lag", "lead", "far_lead", "half", "lead_lag", "stall_lead",
            "stall_far_lead", "stall_fast", "stall_lead_257", "stall_all_ahead",
            "stall_lead_200": return 1;
            default: return 0;
        endcase
    endfunction

    // Index that antenna a delivers in round r, or -1 for none
    function automatic int schedule(input int a, input int r);
        case (scenario)
            "fast", "stall_fast": return a == 7 ? r + r / 16 : r;
            // The aligned FIFOs never hold more than 256 words, so a word that
            // lags by 256 arrives behind k. Until they fill, k waits for antenna 7.
            "slow": if (a == 7) return r % 16 == 15 ? -1 : r - r / 16; else return r;
            "restart_lag": if (a == 7) return r; else return r >= 1 ? r + 300 : -1;
            "lead", "stall_lead": return a == 7 && r >= 400 ? r + 300 : r;
            "far_lead", "stall_far_lead": return a == 7 && r >= 400 ? r + 856 : r;
            "stall_lead_257": return a == 7 && r >= 400 ? r + 257 : r;
            "stall_lead_200": return a == 7 && r >= 400 ? r + 200 : r;
            "stall_all_ahead": return r >= 1800 ? r + 1000 : r;
            "half": return a >= 4 && r >= 400 ? r + 300 : r;
            "lead_lag": if (a == 6 && r >= 400) return r + 300; else if (a == 7 && r >= 400) return r - 300; else return r;
            default: return r;
        endcase
    endfunction

    // A leading antenna's slot comes after the aligned antennas' slots of its
    // round, which have by then moved k to r + 1 and popped the leader's word
    // r if it held one. Its word is stored when its FIFO holds fewer than 256
    // words past r, and a stored word joins its result once k reaches it.
    int stored [8][$];

    function automatic int leader(input int a, input int r, input int index);
        while (stored[a].size() > 0 && stored[a][0] <= r) void'(stored[a].pop_front());
        if (stored[a].size() >= CAPACITY) return NEVER;
        stored[a].push_back(index);
        return MUST;
    endfunction

    // Whether antenna a's word of round r must, must not or may join its result
    function automatic int expectation(input int a, input int r, input int index);
        case (scenario)
            "fast", "lead", "far_lead": return a < 7 ? MUST : leader(a, r, index);
            "stall_fast": return a < 7 ? MUST : OPEN;
            // The aligned FIFOs never hold more than 256 words, so a word that
            // lags by 256 arrives behind k. Until they fill, k waits for antenna 7.
            "slow": if (a < 7 || r - index <= 250) return MUST; else if (r - index >= CAPACITY) return NEVER; else return OPEN;
            "restart_lag": if (a < 7 || index <= 250) return MUST; else if (index >= CAPACITY) return NEVER; else return OPEN;
            "half": return a < 4 ? MUST : leader(a, r, index);
            // k waits at 400 until the aligned antennas fill and then stays 253 to
            // 255 indices behind them, so it reaches the leader's first stored
            // word 700 in round 953 to 955, and what follows is left open
            "lead_lag": begin
                if (a < 6 || r < 400) return MUST;
                if (a == 7) return NEVER;
                if (index < 700 + CAPACITY) return MUST;
                return r <= 950 ? NEVER : OPEN;
            end
            "stall_lead", "stall_far_lead", "stall_lead_257", "stall_lead_200": return a < 7 || r < 400 ? MUST : OPEN;
            "stall_all_ahead": return r < 1800 ? MUST : OPEN;
            default: return MUST;
        endcase
    endfunction

    task automatic configure();
        case (scenario)
            "none": begin rounds = 3000; stall_from = 1200; stall_to = 2000; protected_set = 8'hFF; end
            "fast", "slow": begin rounds = 8000; protected_set = 8'h7F; end
            "restart_lag": begin rounds = 3000; protected_set = 8'h7F; end
            "lead": begin rounds = 2000; protected_set = 8'h7F; end
            "half": begin rounds = 2000; protected_set = 8'h0F; end
            "lead_lag": begin rounds = 2000; protected_set = 8'h3F; end
            "far_lead": begin rounds = 2600; protected_set = 8'h7F; end
            "stall_lead": begin rounds = 3000; stall_from = 1200; stall_to = 2000; protected_set = 8'h7F; end
            // The output buffer fills while k passes the 256 words that antenna 7
            // stored 856 indices ahead, and the stall is shorter than the buffer
            // and the other FIFOs can absorb
            "stall_far_lead": begin rounds = 2400; stall_from = 840; stall_to = 1490; protected_set = 8'h7F; end
            // Antenna 7, the last slot of a round, leads by 257, one index past
            // what its FIFO can hold
            "stall_lead_257": begin rounds = 2400; stall_from = 1200; stall_to = 1850; protected_set = 8'h7F; end
            // A lead within a FIFO's capacity: its full FIFO starts the discards
            // about 200 symbols early, as the specification states
            "stall_lead_200": begin rounds = 3000; stall_from = 1200; stall_to = 2000; protected_set = 8'h7F; end
            // Every antenna jumps 1000 ahead while the stall has filled the
            // buffer, so every full FIFO is far ahead with its head at k
            "stall_all_ahead": begin rounds = 3400; stall_from = 1200; stall_to = 2400; protected_set = 8'h00; end
            // Antenna 7 leads by 312 to 353 indices during the stall
            "stall_fast": begin rounds = 6500; stall_from = 5000; stall_to = 5650; protected_set = 8'h7F; end
            default: ;
        endcase
    endtask

    // Words sent, keyed by antenna and index
    int cycle = 0;
    int expected_join [int];
    int sent [8];
    int joined [8];
    int discarded [8];
    int late_count = 0;
    int lost_count = 0;
    int level_peak [8];
    int alone_7 = 0;
    int output_index [int];
    int last_output = -1;
    int gaps = 0;
    int skipped = 0;

    function automatic int key(input int a, input int index);
        return a * 65536 + index;
    endfunction

    // Feed: antenna a's slot is cycle 8a of each round
    always @(posedge clk) begin
        int r;
        int a;
        int index;

        cycle <= cycle + 1;
        sym_wr_valid <= 1'b0;

        if (rounds > 0 && cycle >= FEED_DELAY && (cycle - FEED_DELAY) % SLOT_CYCLES == 0) begin
            r = (cycle - FEED_DELAY) / ROUND_CYCLES;
            a = ((cycle - FEED_DELAY) % ROUND_CYCLES) / SLOT_CYCLES;
            index = schedule(a, r);
            if (r < rounds && index >= 0) begin
                sym_wr_valid <= 1'b1;
                sym_wr_antenna <= 3'(a);
                sym_wr_word <= {6'd1, 16'(index), 10'(1 << a)};
                expected_join[key(a, index)] = expectation(a, r, index);
                sent[a]++;
            end
        end

        if (stall_from >= 0) begin
            sym_ready <= !(cycle >= FEED_DELAY + stall_from * ROUND_CYCLES && cycle < FEED_DELAY + stall_to * ROUND_CYCLES);
        end
    end

    // FIFO levels, events and discarded words
    always @(posedge clk) if (rst_n) begin
        for (int a = 0; a < 8; a++) begin
            if (int'(level[a]) > level_peak[a]) level_peak[a] = int'(level[a]);
            if (level[a] > 9'(CAPACITY)) fail("level", $sformatf("cycle %0d: FIFO %0d holds %0d words", cycle, a, level[a]));
            if (dut.pop[a] && !dut.combine) discarded[a]++;
        end
        if (ev_late) late_count++;
        if (ev_lost) lost_count++;
    end

    // Results
    always @(posedge clk) if (rst_n && sym_valid && sym_ready) begin
        int index;
        int expected;

        index = int'(sym_index);
        check(sym_data[15:8] == 8'h00, "data", $sformatf("index %0d: data %04h names no antenna set", index, sym_data));
        check(!output_index.exists(index), "order", $sformatf("index %0d delivered twice", index));
        check(last_output < 0 || index > last_output, "order", $sformatf("index %0d after %0d", index, last_output));
        if (last_output >= 0 && index > last_output + 1) gaps++;
        last_output = index;
        output_index[index] = 1;
        if (sym_data == 16'h0080) alone_7++;

        for (int a = 0; a < 8; a++) begin
            if (expected_join.exists(key(a, index))) begin
                expected = expected_join[key(a, index)];
                if (sym_data[a]) begin
                    joined[a]++;
                    check(expected != NEVER, "joined", $sformatf("index %0d holds antenna %0d, which must be left out", index, a));
                end else begin
                    check(expected != MUST, "missing", $sformatf("index %0d lacks antenna %0d", index, a));
                end
            end else begin
                check(!sym_data[a], "joined", $sformatf("index %0d holds antenna %0d, which never sent it", index, a));
            end
        end
    end

    // Closing checks, once every result has left
    task automatic close();
        int held [8];
        int dropped [8];
        int dropped_sum;
        int required_missing;
        int k;

        k = int'(sts_read_index);
        dropped_sum = 0;
        for (int a = 0; a < 8; a++) begin
            held[a] = int'(level[a]);
            dropped[a] = sent[a] - joined[a] - discarded[a] - held[a];
            dropped_sum += dropped[a];
            check(dropped[a] >= 0, "words", $sformatf("antenna %0d: %0d sent, %0d joined, %0d discarded, %0d held",
                                                     a, sent[a], joined[a], discarded[a], held[a]));
            check(!protected_set[a] || dropped[a] == 0, "dropped",
                  $sformatf("antenna %0d: %0d of its words dropped (%0d sent, %0d joined, %0d discarded, %0d held)",
                            a, dropped[a], sent[a], joined[a], discarded[a], held[a]));
            $display("%s: antenna %0d sent %0d, joined %0d, discarded %0d, held %0d, dropped %0d, FIFO peak %0d",
                     scenario, a, sent[a], joined[a], discarded[a], held[a], dropped[a], level_peak[a]);
        end
        check(dropped_sum == late_count, "late", $sformatf("LATE_COUNT %0d, but %0d words were dropped", late_count, dropped_sum));

        // Every index behind k that an antenna had to join was output or lost
        required_missing = 0;
        for (int index = 0; index < k; index++) begin
            bit required;
            required = 0;
            for (int a = 0; a < 8; a++) begin
                if (expected_join.exists(key(a, index)) && expected_join[key(a, index)] == MUST) required = 1;
            end
            if (!output_index.exists(index)) begin
                if (required) required_missing++;
                else skipped++;
            end
        end
        check(required_missing == lost_count, "lost",
              $sformatf("%0d indices behind k = %0d missing from the output, LOST_COUNT %0d", required_missing, k, lost_count));

        check(alone_7 <= CAPACITY, "alone", $sformatf("%0d results hold antenna 7 alone", alone_7));

        if (stall_from < 0) begin
            check(lost_count == 0, "lost", $sformatf("LOST_COUNT %0d with no stall", lost_count));
        end
        // A stall of S rounds loses the indices that neither the output buffer
        // nor the FIFOs hold, and the FIFOs reach 252 words or more first
        if (scenario == "none") begin
            check(late_count == 0, "late", $sformatf("LATE_COUNT %0d with every antenna aligned", late_count));
            check(gaps == 1, "gaps", $sformatf("output indices jump %0d times after the stall", gaps));
            check(lost_count >= (stall_to - stall_from) - BUFFER_WORDS - CAPACITY
                  && lost_count <= (stall_to - stall_from) - BUFFER_WORDS - CAPACITY + 4, "lost",
                  $sformatf("LOST_COUNT %0d for a stall of %0d rounds", lost_count, stall_to - stall_from));
        end
        // The words stored before the jump are discarded once every FIFO is
        // full, not held while the new ones are dropped
        if (scenario == "stall_all_ahead") begin
            check(lost_count >= 1800 - stall_from - BUFFER_WORDS - LOST_MARGIN, "ahead",
                  $sformatf("LOST_COUNT %0d with %0d words stored before the jump", lost_count, 1800 - stall_from - BUFFER_WORDS));
        end
        if (scenario == "stall_far_lead" || scenario == "stall_fast" || scenario == "stall_lead_257") begin
            check(lost_count == 0, "lead",
                  $sformatf("LOST_COUNT %0d for a stall of %0d rounds, shorter than the output buffer and the FIFOs hold",
                            lost_count, stall_to - stall_from));
        end
        if (scenario == "stall_lead_200") begin
            if (plain_lost < 0) begin
                fail("plain", "no +plain_lost= gives the LOST_COUNT of the stall with no lead");
            end else begin
                check(lost_count <= plain_lost + 200 + LOST_MARGIN && lost_count + LOST_MARGIN >= plain_lost + 200, "lead",
                      $sformatf("LOST_COUNT %0d against %0d, 200 more than the same stall with no lead", lost_count, plain_lost + 200));
            end
        end
        if (scenario == "stall_lead") begin
            if (plain_lost < 0) begin
                fail("plain", "no +plain_lost= gives the LOST_COUNT of the stall with no lead");
            end else begin
                check(lost_count <= plain_lost + LOST_MARGIN && lost_count + LOST_MARGIN >= plain_lost, "lead",
                      $sformatf("LOST_COUNT %0d against %0d for the same stall with no lead", lost_count, plain_lost));
            end
        end

        $display("%s: %0d outputs, k %0d, LATE_COUNT %0d, LOST_COUNT %0d, %0d indices skipped, %0d results of antenna 7 alone",
                 scenario, output_index.size(), k, late_count, lost_count, skipped, alone_7);
    endtask

    initial begin
        if (!$value$plusargs("scenario=%s", scenario)) scenario = "";
        void'($value$plusargs("plain_lost=%d", plain_lost));

        if (!known_scenario(scenario)) begin
            $display("FAIL %s: no such scenario", scenario);
            $display("BENCH FAIL");
            $finish;
        end
        configure();

        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        repeat (5) @(negedge clk);
        cfg_run = 1'b1;
        repeat (16) @(negedge clk);
        sts_locked = 1'b1;

        while (cycle < FEED_DELAY + rounds * ROUND_CYCLES + DRAIN_CYCLES) @(negedge clk);
        close();

        $display("align_tb: %s: %0d checks, %0d failed", scenario, checks, failures);
        if (failures == 0) $display("BENCH PASS");
        else $display("BENCH FAIL");
        $finish;
    end

endmodule
