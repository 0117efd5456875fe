// Unit testbench of the memory side: FIFOs, alignment, combiner, output buffer and BIST
`timescale 1ns / 1ps

module memory_tb;

    localparam real HALF_PERIOD_NS = 3.571;
    localparam int WORD_LIMIT = 8192;
    localparam int FEED_DELAY = 200;
    localparam int SYMBOL_CYCLES = 64;
    localparam int SLOT_CYCLES = 8;
    localparam int STALL_START = 120 * SYMBOL_CYCLES;
    localparam int STALL_CYCLES = 820 * SYMBOL_CYCLES;
    localparam int TRICKLE_START = 200 * SYMBOL_CYCLES;
    localparam int BIST_IDLE_START = 100;
    localparam int BIST_TRAFFIC_START = 300 * SYMBOL_CYCLES + 13;
    localparam int BIST_LIMIT = 11000;
    localparam int DRAIN_CYCLES = 3000;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic cfg_run = 1'b0;
    logic [7:0] cfg_active = 8'h00;
    logic [1:0] cfg_comb_shift = 2'd0;
    logic sts_locked = 1'b0;
    logic sym_wr_valid = 1'b0;
    logic [2:0] sym_wr_antenna = 3'd0;
    logic [31:0] sym_wr_word = 32'd0;
    logic sym_ready = 1'b0;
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

    always #(HALF_PERIOD_NS) clk = !clk;

    // Test selection and case files
    string test_name;
    string case_folder;
    int errors = 0;

    logic [31:0] fifo_words [8][WORD_LIMIT];
    int word_count [8];
    logic [31:0] expected [WORD_LIMIT];
    int expected_count = 0;
    int expected_at [int];
    int max_words = 0;

    task automatic read_words(input string path, output int count, output logic [31:0] words [WORD_LIMIT]);
        int file;
        string line;
        logic [31:0] value;
        count = 0;
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("BENCH FAIL cannot open %s", path);
            $finish;
        end
        while (!$feof(file)) begin
            line = "";
            void'($fgets(line, file));
            if (line.len() < 1 || line.substr(0, 1) == "//") begin
                continue;
            end
            if ($sscanf(line, "%h", value) == 1) begin
                if (count < WORD_LIMIT) begin
                    words[count] = value;
                end
                count++;
            end
        end
        $fclose(file);
        if (count > WORD_LIMIT) begin
            $display("BENCH FAIL %s holds %0d words, more than %0d", path, count, WORD_LIMIT);
            $finish;
        end
    endtask

    // Register writes and final register values come as address and data pairs on one line
    int expected_late = -1;

    task automatic read_pairs(input string path, output int count, output logic [31:0] addresses [64], output logic [31:0] values [64]);
        int file;
        string line;
        logic [31:0] address;
        logic [31:0] value;
        count = 0;
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("BENCH FAIL cannot open %s", path);
            $finish;
        end
        while (!$feof(file)) begin
            line = "";
            void'($fgets(line, file));
            if (line.len() < 1 || line.substr(0, 1) == "//") begin
                continue;
            end
            if ($sscanf(line, "%h %h", address, value) == 2) begin
                if (address == 32'hFFFF_FFFF || count == 64) begin
                    break;
                end
                addresses[count] = address;
                values[count] = value;
                count++;
            end
        end
        $fclose(file);
    endtask

    task automatic read_config(input string folder);
        logic [31:0] addresses [64];
        logic [31:0] values [64];
        int count;
        read_pairs({folder, "/config.memh"}, count, addresses, values);
        for (int i = 0; i < count; i++) begin
            if (addresses[i][11:0] == 12'h004) begin
                cfg_active = values[i][15:8];
            end
            if (addresses[i][11:0] == 12'h008) begin
                cfg_comb_shift = values[i][9:8];
            end
        end
        read_pairs({folder, "/final.memh"}, count, addresses, values);
        for (int i = 0; i < count; i++) begin
            if (addresses[i][11:0] == 12'h098) begin
                expected_late = int'(values[i][15:0]);
            end
        end
    endtask

    // Reference: the sum of the words fed with an index since the FIFOs were last emptied,
    // leaving out a word whose index is not past its antenna's previous one
    int epoch = 0;
    int weighted_sum [longint];
    int contribution [longint];
    logic [7:0] active_previous = 8'h00;
    logic hold_previous = 1'b0;
    logic [15:0] previous_index [8];
    logic [7:0] previous_seen = 8'h00;

    function automatic longint reference_key(input int epoch_number, input logic [15:0] index);
        reference_key = longint'(epoch_number) * 65536 + longint'(index);
    endfunction

    function automatic logic [15:0] combined(input int sum);
        int biased;
        int shifted;
        biased = (cfg_comb_shift == 2'd0) ? sum : sum + (1 << (cfg_comb_shift - 1));
        shifted = biased >>> cfg_comb_shift;
        if (shifted > 32767) begin
            combined = 16'h7FFF;
        end else if (shifted < -32768) begin
            combined = 16'h8000;
        end else begin
            combined = 16'(shifted);
        end
    endfunction

    always @(posedge clk) begin
        if (hold_previous && !dut.bist_hold) begin
            epoch++;
            previous_seen = 8'h00;
        end
        hold_previous <= dut.bist_hold;

        // A dropped antenna's FIFO is emptied, so it leaves every symbol from k on
        for (int a = 0; a < 8; a++) begin
            if (active_previous[a] && !cfg_active[a]) begin
                foreach (contribution[entry]) begin
                    if (entry % 8 == longint'(a) && entry / 8 / 65536 == longint'(epoch) && 16'(16'(entry / 8) - dut.u_align.read_index) < 16'h8000) begin
                        weighted_sum[entry / 8] -= contribution[entry];
                    end
                end
                previous_seen[a] = 1'b0;
            end
        end
        active_previous <= cfg_active;
        if (sym_wr_valid && !dut.bist_hold && cfg_active[sym_wr_antenna]) begin
            longint key;
            logic [15:0] index;
            index = sym_wr_word[25:10];
            key = reference_key(epoch, index);
            if (!previous_seen[sym_wr_antenna] || (index != previous_index[sym_wr_antenna] && 16'(index - previous_index[sym_wr_antenna]) < 16'h8000)) begin
                if (!weighted_sum.exists(key)) begin
                    weighted_sum[key] = 0;
                end
                weighted_sum[key] += int'(sym_wr_word[31:26]) * int'($signed(sym_wr_word[9:0]));
                contribution[key * 8 + longint'(sym_wr_antenna)] = int'(sym_wr_word[31:26]) * int'($signed(sym_wr_word[9:0]));
                previous_index[sym_wr_antenna] = index;
                previous_seen[sym_wr_antenna] = 1'b1;
            end
        end
    end

    // Feed: one word per antenna every 64 cycles, antennas 8 cycles apart
    int cycle = 0;
    int feed_start = 1 << 30;
    int feed_epoch = 0;
    int drop_antenna = -1;
    int drop_word = 0;
    logic prefix_only = 1'b0;

    always @(negedge clk) begin
        if (drop_antenna >= 0 && cycle == feed_start + SYMBOL_CYCLES * drop_word) begin
            cfg_active[drop_antenna] = 1'b0;
        end
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
        sym_wr_valid <= 1'b0;
        if (cycle >= feed_start) begin
            int offset;
            int slot;
            int antenna;
            int number;
            offset = cycle - feed_start;
            slot = offset % SYMBOL_CYCLES;
            antenna = slot / SLOT_CYCLES;
            number = offset / SYMBOL_CYCLES;
            if (slot % SLOT_CYCLES == 0 && number < word_count[antenna]) begin
                sym_wr_valid <= 1'b1;
                sym_wr_antenna <= 3'(antenna);
                sym_wr_word <= fifo_words[antenna][number];
            end
        end
    end

    // Decoder: after each word of the trickle, ready stays low for 0 to 6 cycles
    int transfers = 0;
    int trickle_wait = 0;
    int trickle_gap = 0;

    always @(posedge clk) begin
        if (test_name == "stall") begin
            sym_ready <= !(cycle >= feed_start + STALL_START - 1 && cycle < feed_start + STALL_START + STALL_CYCLES - 1);
        end else if (test_name == "trickle") begin
            if (cycle < feed_start + TRICKLE_START) begin
                sym_ready <= 1'b0;
            end else if (sym_valid && sym_ready && trickle_gap != 0) begin
                sym_ready <= 1'b0;
                trickle_wait <= trickle_gap;
                trickle_gap <= (trickle_gap + 1) % 7;
            end else if (sym_valid && sym_ready) begin
                trickle_gap <= 1;
            end else if (trickle_wait > 1) begin
                trickle_wait <= trickle_wait - 1;
            end else begin
                sym_ready <= 1'b1;
            end
        end else begin
            sym_ready <= 1'b1;
        end
    end

    // Output checks
    int expected_position = 0;
    int missing = 0;
    int jumps = 0;
    int lost = 0;
    int late = 0;
    logic stalled_previous = 1'b0;
    logic [15:0] data_previous = 16'd0;
    logic [15:0] index_previous = 16'd0;
    logic [15:0] last_index = 16'd0;
    int out_level_peak = 0;
    int skid_peak = 0;
    int burst = 0;
    int burst_peak = 0;
    logic [7:0] full_seen = 8'h00;

    always @(posedge clk) begin
        if (rst_n) begin
            if (ev_lost) begin
                lost++;
            end
            if (ev_late) begin
                late++;
            end
            if (int'(sts_out_level) > out_level_peak) begin
                out_level_peak = int'(sts_out_level);
            end
            full_seen = full_seen | dut.fifo_full;
            if (int'(dut.u_output.skid_count) > skid_peak) begin
                skid_peak = int'(dut.u_output.skid_count);
            end
            burst = (sym_valid && sym_ready) ? burst + 1 : 0;
            if (burst > burst_peak) begin
                burst_peak = burst;
            end

            if (stalled_previous && (!sym_valid || sym_data != data_previous || sym_index != index_previous)) begin
                $display("BENCH FAIL cycle %0d: sym_* changed while stalled", cycle);
                errors++;
            end
            stalled_previous <= sym_valid && !sym_ready;
            data_previous <= sym_data;
            index_previous <= sym_index;

            if (dut.bist_hold && sym_valid && dut.u_mbist.state != 0) begin
                $display("BENCH FAIL cycle %0d: sym_valid high during BIST", cycle);
                errors++;
            end

            if (sym_valid && sym_ready) begin
                check_transfer();
            end
        end
    end

    task automatic check_transfer();
        longint key;
        logic [15:0] reference;
        key = reference_key(epoch, sym_index);
        if (!weighted_sum.exists(key)) begin
            $display("BENCH FAIL transfer %0d: index %0d has no word in the FIFOs", transfers, sym_index);
            errors++;
        end else begin
            reference = combined(weighted_sum[key]);
            if (sym_data !== reference) begin
                $display("BENCH FAIL transfer %0d: index %0d data %0d, reference %0d", transfers, sym_index, $signed(sym_data), $signed(reference));
                errors++;
            end
        end
        if (transfers > 0 && 16'(sym_index - last_index) >= 16'h8000) begin
            $display("BENCH FAIL transfer %0d: index %0d after %0d", transfers, sym_index, last_index);
            errors++;
        end
        last_index = sym_index;

        if (epoch == feed_epoch && expected_count > 0) begin
            if (expected_at.exists(int'(sym_index))) begin
                int position;
                position = expected_at[int'(sym_index)];
                if (position < expected_position) begin
                    $display("BENCH FAIL transfer %0d: index %0d out of order", transfers, sym_index);
                    errors++;
                end else if (position > expected_position) begin
                    if (test_name != "stall") begin
                        $display("BENCH FAIL transfer %0d: index %0d skips %0d expected results", transfers, sym_index, position - expected_position);
                        errors++;
                    end
                    missing += position - expected_position;
                    jumps++;
                end
                if ({sym_index, sym_data} !== expected[position]) begin
                    $display("BENCH FAIL transfer %0d: got %04h %04h, expected.memh has %08h", transfers, sym_index, sym_data, expected[position]);
                    errors++;
                end
                expected_position = position + 1;
            end else if (expected_position < expected_count) begin
                $display("BENCH FAIL transfer %0d: index %0d not in expected.memh", transfers, sym_index);
                errors++;
            end
        end
        transfers++;
    endtask

    // BIST
    int bist_start_cycle = 0;
    int bist_cycles = 0;

    task automatic run_bist(input logic expect_fail, input logic [9:0] expect_map);
        @(negedge clk);
        bist_start_cycle = cycle;
        bist_en = 1'b1;
        while (!bist_done && cycle - bist_start_cycle < BIST_LIMIT) begin
            @(negedge clk);
        end
        bist_cycles = cycle - bist_start_cycle;
        $display("bist: done after %0d cycles, fail %0b, map %010b", bist_cycles, bist_fail, sts_bist_fail_map);
        if (!bist_done) begin
            $display("BENCH FAIL BIST not done after %0d cycles", BIST_LIMIT);
            errors++;
        end
        if (bist_fail !== expect_fail || sts_bist_fail_map !== expect_map || sts_bist_fail !== bist_fail || sts_bist_done !== 1'b1) begin
            $display("BENCH FAIL BIST result fail %0b map %010b, wanted %0b %010b", bist_fail, sts_bist_fail_map, expect_fail, expect_map);
            errors++;
        end
        repeat (20) @(negedge clk);
        if (!bist_done) begin
            $display("BENCH FAIL bist_done fell while bist_en high");
            errors++;
        end
        bist_en = 1'b0;
        repeat (5) @(negedge clk);
        if (bist_done || bist_fail || dut.bist_hold) begin
            $display("BENCH FAIL BIST exit incomplete: done %0b fail %0b hold %0b", bist_done, bist_fail, dut.bist_hold);
            errors++;
        end
        if (dut.head_valid != 8'h00 || sts_out_level != 10'd0 || sym_valid || !dut.restart) begin
            $display("BENCH FAIL datapath not empty after BIST");
            errors++;
        end
        if (sts_bist_done !== 1'b1 || sts_bist_fail !== expect_fail || sts_bist_fail_map !== expect_map) begin
            $display("BENCH FAIL BIST status not kept after exit");
            errors++;
        end
    endtask

    // An early fall of bist_en stops the march and runs the exit sequence
    task automatic abort_bist(input int length);
        int start;
        @(negedge clk);
        bist_en = 1'b1;
        start = cycle;
        repeat (length) @(negedge clk);
        bist_en = 1'b0;
        while (dut.bist_hold && cycle - start < length + 10) begin
            @(negedge clk);
        end
        $display("bist: aborted after %0d cycles, exit after %0d", length, cycle - start);
        if (dut.bist_hold || bist_done || sts_bist_done || sts_bist_fail_map != 10'd0 || dut.u_mbist.bist_mode) begin
            $display("BENCH FAIL BIST abort after %0d cycles: hold %0b done %0b status %0b map %010b", length, dut.bist_hold, bist_done, sts_bist_done, sts_bist_fail_map);
            errors++;
        end
    endtask

    // Sequence
    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "ready";
        end
        if (!$value$plusargs("cases=%s", case_folder)) begin
            case_folder = "tests/cases/workload";
        end
        if ($value$plusargs("drop=%d", drop_word)) begin
            void'($value$plusargs("drop_antenna=%d", drop_antenna));
        end
        prefix_only = $test$plusargs("prefix");
        $display("memory_tb: test %s, cases %s", test_name, case_folder);

        for (int a = 0; a < 8; a++) begin
            read_words($sformatf("%s/fifo_%0d.memh", case_folder, a), word_count[a], fifo_words[a]);
            if (word_count[a] > max_words) begin
                max_words = word_count[a];
            end
        end
        read_words($sformatf("%s/expected.memh", case_folder), expected_count, expected);
        read_config(case_folder);
        for (int i = 0; i < expected_count; i++) begin
            expected_at[int'(expected[i][31:16])] = i;
        end
        $display("memory_tb: %0d words per antenna at most, %0d expected results, active %02h, COMB_SHIFT %0d, LATE_COUNT %0d",
                 max_words, expected_count, cfg_active, cfg_comb_shift, expected_late);

        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        repeat (5) @(negedge clk);
        cfg_run = 1'b1;
        repeat (16) @(negedge clk);
        sts_locked = 1'b1;

        if (test_name == "bist_abort") begin
            repeat (BIST_IDLE_START) @(negedge clk);
            abort_bist(1);
            abort_bist(2);
            abort_bist(3);
            abort_bist(4);
            abort_bist(3000);
            abort_bist(10244);
            abort_bist(10245);
        end
        if (test_name == "bist_idle" || test_name == "bist_fault") begin
            repeat (BIST_IDLE_START) @(negedge clk);
            if (test_name == "bist_fault") begin
                force dut.u_fifos.g_fifo[3].u_ram.b_read_data[5] = 1'b1;
                force dut.u_output.g_bank[1].u_ram.a_read_data[0] = 1'b0;
                run_bist(1'b1, 10'b10_0000_1000);
                release dut.u_fifos.g_fifo[3].u_ram.b_read_data[5];
                release dut.u_output.g_bank[1].u_ram.a_read_data[0];
            end else begin
                run_bist(1'b0, 10'd0);
            end
        end
        @(negedge clk);
        feed_epoch = epoch;
        feed_start = cycle + FEED_DELAY;

        if (test_name == "bist_traffic") begin
            while (cycle < feed_start + BIST_TRAFFIC_START) begin
                @(negedge clk);
            end
            run_bist(1'b0, 10'd0);
        end

        while (cycle < feed_start + SYMBOL_CYCLES * max_words + DRAIN_CYCLES) begin
            @(negedge clk);
        end
        finish_run();
    end

    task automatic finish_run();
        $display("memory_tb: %0d transfers, %0d lost, %0d late, %0d expected results unmatched by index, %0d jumps, output level peak %0d, FIFOs seen full %02h, skid peak %0d, longest burst %0d",
                 transfers, lost, late, missing, jumps, out_level_peak, full_seen, skid_peak, burst_peak);
        if (sts_out_level != 10'd0 || sym_valid) begin
            $display("BENCH FAIL output buffer not drained");
            errors++;
        end
        if (test_name == "stall") begin
            if (lost == 0 || missing != lost || jumps != 1 || out_level_peak != 512 || full_seen == 8'h00 || burst_peak < 512) begin
                $display("BENCH FAIL stall: lost %0d, missing %0d, jumps %0d, level peak %0d, burst %0d", lost, missing, jumps, out_level_peak, burst_peak);
                errors++;
            end
        end else if (lost != 0) begin
            $display("BENCH FAIL %0d symbols lost", lost);
            errors++;
        end
        if (test_name == "trickle" && (skid_peak != 3 || out_level_peak < 150)) begin
            $display("BENCH FAIL trickle: skid peak %0d, level peak %0d", skid_peak, out_level_peak);
            errors++;
        end
        if (expected_count > 0 && expected_position < expected_count && test_name != "bist_traffic" && !prefix_only) begin
            $display("BENCH FAIL only %0d of %0d expected results seen", expected_position, expected_count);
            errors++;
        end
        if (test_name == "bist_traffic" && expected_position < 100) begin
            $display("BENCH FAIL only %0d expected results before the BIST", expected_position);
            errors++;
        end
        if (test_name != "bist_traffic" && drop_antenna < 0 && !prefix_only && expected_late >= 0 && late != expected_late) begin
            $display("BENCH FAIL %0d late words, final.memh says %0d", late, expected_late);
            errors++;
        end
        if (transfers == 0) begin
            $display("BENCH FAIL no output");
            errors++;
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    endtask

    // A byte select of the output ring forced onto another slot must stop the
    // run (cycles from tests/cases/output_ring)
    initial begin
        int break_cycle;
        if ($value$plusargs("break_select=%d", break_cycle)) begin
            repeat (break_cycle) @(posedge clk);
            force dut.u_output.shown_select[2] = {dut.u_output.shown_select[2][2:0], dut.u_output.shown_select[2][3]};
            repeat (2) @(posedge clk);
            release dut.u_output.shown_select[2];
        end
    end

    // Watchdog
    initial begin
        #(HALF_PERIOD_NS * 2.0 * 200000.0);
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
