// Block bench for context counts past eight, built at 8, 9 and 10
`timescale 1ps / 1ps

module contexts_tb #(
    parameter int CONTEXT_COUNT = 10
);

    localparam int CORE_HALF_PERIOD = 3125;
    localparam int REGISTER_ANTENNAS = CONTEXT_COUNT < 8 ? CONTEXT_COUNT : 8;
    localparam logic [31:0] ALL_ENABLED = 32'((64'd1 << CONTEXT_COUNT) - 1) << 8;
    localparam logic [31:0] RUN = 32'h1;

    // Registers
    localparam logic [11:0] ID = 12'h000;
    localparam logic [11:0] CONTROL = 12'h004;
    localparam logic [11:0] SHIFTS = 12'h008;
    localparam logic [11:0] SUBCARRIER_NOMINAL = 12'h010;
    localparam logic [11:0] SYMBOL_NOMINAL = 12'h014;
    localparam logic [11:0] TIMEOUT = 12'h01C;
    localparam logic [11:0] DISCARD_COUNT = 12'h088;
    localparam logic [11:0] GAP_COUNT = 12'h08C;
    localparam logic [11:0] RESYNC_COUNT = 12'h094;
    localparam logic [11:0] OVERRUN_LO = 12'h0A0;
    localparam logic [11:0] OVERRUN_HI = 12'h0A4;
    localparam logic [11:0] WEIGHT = 12'h0C0;
    localparam logic [1:0] OKAY = 2'b00;

    // Model counters besides the overruns, which use the antenna's number
    localparam int DISCARDS = CONTEXT_COUNT;
    localparam int GAPS = CONTEXT_COUNT + 1;
    localparam int RESYNCS = CONTEXT_COUNT + 2;

    // A predicted event may reach its counter this many cycles off the
    // model's estimate, and the bench knows the cycle of a register access
    // only as closely, so a count is checked against the range that this
    // leaves. Events of one counter come at least 32 cycles apart here.
    localparam int SLACK = 12;

    logic core_clk = 1'b0;
    logic reg_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic reg_rst_n = 1'b0;

    // Clocks, 2:1 with rising edges aligned
    initial begin
        forever begin
            #CORE_HALF_PERIOD core_clk = !core_clk;
        end
    end

    initial begin
        #CORE_HALF_PERIOD;
        forever begin
            reg_clk = !reg_clk;
            #(2 * CORE_HALF_PERIOD);
        end
    end

    int core_cycle = 0;

    always @(posedge core_clk) begin
        core_cycle <= core_cycle + 1;
    end

    logic        smp_valid = 1'b0;
    logic [3:0]  smp_slot = '0;
    logic [11:0] smp_i = '0;
    logic [11:0] smp_q = '0;
    logic        sym_valid;
    logic [15:0] sym_data;
    logic [15:0] sym_index;
    logic        s_axi_awvalid = 1'b0;
    logic        s_axi_awready;
    logic [11:0] s_axi_awaddr = '0;
    logic        s_axi_wvalid = 1'b0;
    logic        s_axi_wready;
    logic [31:0] s_axi_wdata = '0;
    logic [3:0]  s_axi_wstrb = '0;
    logic        s_axi_bvalid;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_arvalid = 1'b0;
    logic        s_axi_arready;
    logic [11:0] s_axi_araddr = '0;
    logic        s_axi_rvalid;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;
    logic [7:0]  scan_out;
    logic        bist_done;
    logic        bist_fail;

    mikulov_ssc #(.CONTEXT_COUNT(CONTEXT_COUNT)) dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .smp_valid     (smp_valid),
        .smp_slot      (smp_slot),
        .smp_i         (smp_i),
        .smp_q         (smp_q),
        .sym_valid     (sym_valid),
        .sym_ready     (1'b1),
        .sym_data      (sym_data),
        .sym_index     (sym_index),
        .reg_clk       (reg_clk),
        .reg_rst_n     (reg_rst_n),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (1'b1),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (1'b1),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (8'h00),
        .scan_out      (scan_out),
        .bist_en       (1'b0),
        .bist_done     (bist_done),
        .bist_fail     (bist_fail)
    );

    // Checks
    int passed = 0;
    int failed = 0;
    string scenario = "";

    function automatic void check(input bit condition, input string message);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            if (failed <= 40) begin
                $display("FAIL [N=%0d] %s: %s", CONTEXT_COUNT, scenario, message);
            end
        end
    endfunction

    // AXI master, one transfer at a time, driven and sampled at the falling
    // register edge. The core cycle of the handshake is kept for the models.
    int access_cycle;

    task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes);
        int waited;
        @(negedge reg_clk);
        s_axi_awaddr = address;
        s_axi_wdata = data;
        s_axi_wstrb = strobes;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        waited = 0;
        do begin
            @(negedge reg_clk);
            waited++;
        end while (!(s_axi_awready && s_axi_wready) && waited < 100);
        @(negedge reg_clk);
        access_cycle = core_cycle;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        while (!s_axi_bvalid && waited < 200) begin
            @(negedge reg_clk);
            waited++;
        end
        check(s_axi_bvalid && s_axi_bresp == OKAY,
              $sformatf("write of %08h to %03h: no OKAY response", data, address));
    endtask

    task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
        int waited;
        @(negedge reg_clk);
        s_axi_araddr = address;
        s_axi_arvalid = 1'b1;
        waited = 0;
        do begin
            @(negedge reg_clk);
            waited++;
        end while (!s_axi_arready && waited < 100);
        @(negedge reg_clk);
        access_cycle = core_cycle;
        s_axi_arvalid = 1'b0;
        while (!s_axi_rvalid && waited < 200) begin
            @(negedge reg_clk);
            waited++;
        end
        data = s_axi_rdata;
        check(s_axi_rvalid && s_axi_rresp == OKAY, $sformatf("read of %03h: no OKAY response", address));
    endtask

    task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string name);
        logic [31:0] data;
        axi_read(address, data);
        check(data === expected, $sformatf("%s (%03h) reads %08h, expected %08h", name, address, data, expected));
    endtask

    // Sample stream, one word a core cycle from stream_start on
    logic [3:0]  stream_tag [$];
    logic [11:0] stream_i [$];
    int stream_start;
    int stream_sent;
    bit stream_done;

    task automatic play();
        for (int s = 0; s < stream_tag.size(); s++) begin
            @(posedge core_clk);
            #1000;
            if (s == 0) begin
                stream_start = core_cycle;
            end
            smp_valid = 1'b1;
            smp_slot = stream_tag[s];
            smp_i = stream_i[s];
            smp_q = 12'h000;
            stream_sent = s + 1;
        end
        @(posedge core_clk);
        #1000;
        smp_valid = 1'b0;
        smp_i = 12'h000;
        stream_done = 1'b1;
    endtask

    // Returns once the first word is driven, with stream_start known
    task automatic start_stream();
        stream_sent = 0;
        stream_done = 1'b0;
        fork
            play();
        join_none
        wait (stream_sent > 0);
    endtask

    task automatic wait_sent(input int count);
        while (stream_sent < count && !stream_done) begin
            @(posedge core_clk);
        end
    endtask

    // Symbol data: the first symbol is +1, so that no loop sees a transition
    // from the reset state of previous_sign
    localparam logic [31:0] DATA_PATTERN = 32'hB4E2_9C36;

    function automatic int data_sign(input int symbol);
        return DATA_PATTERN[symbol % 32] ? -1 : 1;
    endfunction

    // BPSK on the square-wave subcarrier at 8 samples a symbol and a cycle,
    // with the carrier at phase 0 and I alone. Every loop error is then 0, so
    // the nominal timing holds and each antenna's symbol k is its samples 8k
    // to 8k+7, from its first sample on.
    int amplitude [CONTEXT_COUNT];

    function automatic logic [11:0] bpsk(input int antenna, input int sample);
        int level;
        level = amplitude[antenna] * data_sign(sample / 8);
        return 12'((sample % 8 < 4) ? level : -level);
    endfunction

    task automatic round_robin(input int first_tag, input int samples, input bit signal);
        int antenna;
        stream_tag.delete();
        stream_i.delete();
        for (int s = 0; s < samples; s++) begin
            antenna = (first_tag + s) % CONTEXT_COUNT;
            stream_tag.push_back(4'(antenna));
            stream_i.push_back(signal ? bpsk(antenna, s / CONTEXT_COUNT) : 12'h000);
        end
    endtask

    // Outputs
    logic [31:0] outputs [$];

    always @(posedge core_clk) begin
        if (core_rst_n && sym_valid) begin
            outputs.push_back({sym_index, sym_data});
        end
    end

    task automatic wait_outputs(input int count);
        int waited = 0;
        while (outputs.size() < count && waited < 200 * 8 * CONTEXT_COUNT) begin
            @(posedge core_clk);
            waited++;
        end
        check(outputs.size() >= count, $sformatf("%0d of %0d outputs arrived", outputs.size(), count));
    endtask

    // Reset before each scenario
    task automatic restart(input string name);
        scenario = name;
        smp_valid = 1'b0;
        core_rst_n = 1'b0;
        reg_rst_n = 1'b0;
        repeat (8) @(posedge core_clk);
        #1000;
        core_rst_n = 1'b1;
        reg_rst_n = 1'b1;
        repeat (8) @(posedge reg_clk);
        outputs.delete();
        event_counter.delete();
        event_cycle.delete();
        expect_read(ID, {24'h4D5302, 8'(CONTEXT_COUNT)}, "ID");
    endtask

    task automatic start_run();
        axi_write(CONTROL, ALL_ENABLED | RUN, 4'hF);
        // two sweep rounds before the counter may lock, and some margin
        repeat (4 * CONTEXT_COUNT + 16) @(posedge core_clk);
    endtask

    // Predicted counter events, each with the core cycle from which a read
    // sees it. They are kept in one flat list, as Verilator 5.046 lost track
    // of pushes into an array of queues indexed by a variable.
    int event_counter [$];
    int event_cycle [$];

    function automatic void add_event(input int counter, input int cycle);
        event_counter.push_back(counter);
        event_cycle.push_back(cycle);
    endfunction

    function automatic int events_between(input int counter, input int after, input int through, input int limit);
        int total = 0;
        foreach (event_counter[n]) begin
            if (event_counter[n] == counter && event_cycle[n] > after && event_cycle[n] <= through) begin
                total++;
            end
        end
        return total < limit ? total : limit;
    endfunction

    // A count read at access_cycle against the events since cleared_at
    function automatic void check_count(input string name, input int value, input int counter, input int cleared_at,
                                        input int limit);
        int low;
        int high;
        string message;
        low = events_between(counter, cleared_at + SLACK, access_cycle - SLACK, limit);
        high = events_between(counter, cleared_at - SLACK, access_cycle + SLACK, limit);
        message = (low == high) ? $sformatf("%s reads %0d, expected %0d", name, value, low)
                                : $sformatf("%s reads %0d, expected %0d to %0d", name, value, low, high);
        $display("[N=%0d] %s: %s", CONTEXT_COUNT, scenario, message);
        check(value >= low && value <= high, message);
    endfunction

    // Strong symbols. Every soft symbol saturates at +511 or -512 and every
    // weight reaches 63, so at 10 contexts the sum is 10 x 63 x 511 = 321,930
    // or -322,560, and at 9 it is 289,737 or -290,304, well past 2^18. Each
    // result saturates with its symbol's sign, and so do those of the early
    // symbols, which carry the initial weight of 16.
    localparam int SUM_SYMBOLS = 24;

    task automatic scenario_sum();
        logic [15:0] expected;
        int wrong = 0;
        restart("sum");
        axi_write(SHIFTS, 32'h0801_0000, 4'hF);
        start_run();
        for (int a = 0; a < CONTEXT_COUNT; a++) begin
            amplitude[a] = 1500 + 50 * a;
        end
        round_robin(0, (SUM_SYMBOLS + 2) * 8 * CONTEXT_COUNT, 1'b1);
        start_stream();
        wait_outputs(SUM_SYMBOLS);
        for (int k = 0; k < SUM_SYMBOLS && k < outputs.size(); k++) begin
            expected = (data_sign(k) > 0) ? 16'h7FFF : 16'h8000;
            if (outputs[k] !== {16'(k), expected}) begin
                wrong++;
                check(1'b0, $sformatf("output %0d is index %04h data %04h, expected index %04h data %04h", k,
                                      outputs[k][31:16], outputs[k][15:0], 16'(k), expected));
            end
        end
        check(wrong == 0, $sformatf("%0d of %0d results wrong", wrong, SUM_SYMBOLS));
        for (int a = 0; a < REGISTER_ANTENNAS; a++) begin
            expect_read(WEIGHT + 12'(4 * a), 32'd63, $sformatf("WEIGHT[%0d]", a));
        end
        wait (stream_done);
    endtask

    // Model of the slot counter by the rules of the sample input: the lock on
    // the first sample, the slip run of four, and the bubble of a slot whose
    // antenna entered S0 fewer than 8 cycles earlier
    task automatic slot_model();
        int last_entry [CONTEXT_COUNT];
        bit entered [CONTEXT_COUNT];
        int counter;
        int next_counter;
        int slip;
        int tag;
        int seen;
        bit match;
        bit bubble;
        for (int a = 0; a < CONTEXT_COUNT; a++) begin
            entered[a] = 1'b0;
        end
        counter = stream_tag[0];
        entered[counter] = 1'b1;
        last_entry[counter] = 0;
        counter = (counter + 1) % CONTEXT_COUNT;
        slip = 0;
        for (int s = 1; s < stream_tag.size(); s++) begin
            tag = stream_tag[s];
            seen = stream_start + s + 3;
            match = tag == counter;
            bubble = entered[counter] && s - last_entry[counter] < 8;
            if (!match || bubble) begin
                add_event(DISCARDS, seen);
            end
            if (!bubble) begin
                entered[counter] = 1'b1;
                last_entry[counter] = s;
                if (!match) begin
                    add_event(GAPS, seen);
                end
            end
            next_counter = (counter + 1) % CONTEXT_COUNT;
            if (tag < CONTEXT_COUNT && !match) begin
                slip++;
                if (slip == 4) begin
                    next_counter = (tag + 1) % CONTEXT_COUNT;
                    slip = 0;
                    add_event(RESYNCS, seen);
                end
            end else if (match) begin
                slip = 0;
            end
            counter = next_counter;
        end
    endtask

    // Resynchronization with TIMEOUT 0 on a round robin valid in every cycle.
    // The front end first skips one tag, so after four mismatches every
    // antenna returns N - 1 cycles after its last slot, which is a bubble only
    // at 8 contexts. It later repeats one tag, so the counter steps back and
    // the antenna just processed returns after one cycle, a bubble at any
    // count.
    task automatic scenario_bubble();
        localparam int ROUNDS = 60;
        localparam int SKIP_ROUND = 10;
        localparam int REPEAT_ROUND = 35;
        int shift;
        string after;
        logic [31:0] data;
        restart("bubble");
        axi_write(TIMEOUT, 32'h0, 4'hF);
        start_run();
        stream_tag.delete();
        stream_i.delete();
        shift = 0;
        for (int s = 0; s < ROUNDS * CONTEXT_COUNT; s++) begin
            if (s == SKIP_ROUND * CONTEXT_COUNT + 3) begin
                shift++;
            end
            if (s == REPEAT_ROUND * CONTEXT_COUNT + 3) begin
                shift--;
            end
            stream_tag.push_back(4'((s + shift + CONTEXT_COUNT) % CONTEXT_COUNT));
            stream_i.push_back(12'h000);
        end
        start_stream();
        slot_model();
        for (int pass = 0; pass < 2; pass++) begin
            after = (pass == 0) ? "after the skipped tag" : "after the repeated tag";
            wait_sent(((pass == 0 ? SKIP_ROUND : REPEAT_ROUND) + 8) * CONTEXT_COUNT);
            axi_read(DISCARD_COUNT, data);
            check_count({"DISCARD_COUNT ", after}, data, DISCARDS, stream_start, 65535);
            axi_read(GAP_COUNT, data);
            check_count({"GAP_COUNT ", after}, data, GAPS, stream_start, 65535);
            axi_read(RESYNC_COUNT, data);
            check_count({"RESYNC_COUNT ", after}, data, RESYNCS, stream_start, 255);
        end
        check(events_between(RESYNCS, 0, stream_start + ROUNDS * CONTEXT_COUNT, 255) == 2,
              "the model does not see exactly two resynchronizations");
        wait (stream_done);
    endtask

    // Distinct weights. With SOFT_SHIFT 3 an amplitude below 256 gives soft
    // symbols of exactly +A or -A, and with MOM_LOG2 1 and WEIGHT_SHIFT 0 the
    // variance is at its floor of 1, so each estimate writes a weight of A.
    // The first window's estimates are written within two symbols, so from
    // symbol 4 on every result is the sum of A squared with the symbol's sign.
    task automatic scenario_weights();
        localparam int FIRST_WEIGHTED = 4;
        int energy = 0;
        int wrong = 0;
        logic [31:0] data;
        restart("weights");
        axi_write(SHIFTS, 32'h0001_0003, 4'hF);
        start_run();
        for (int a = 0; a < CONTEXT_COUNT; a++) begin
            amplitude[a] = 13 + 4 * a;
            energy += amplitude[a] * amplitude[a];
        end
        round_robin(0, (SUM_SYMBOLS + 2) * 8 * CONTEXT_COUNT, 1'b1);
        start_stream();
        wait_outputs(SUM_SYMBOLS);
        for (int k = 0; k < SUM_SYMBOLS && k < outputs.size(); k++) begin
            if (k >= FIRST_WEIGHTED ? outputs[k] !== {16'(k), 16'(energy * data_sign(k))}
                                    : outputs[k][31:16] !== 16'(k) || (outputs[k][15] !== (data_sign(k) < 0))) begin
                wrong++;
                check(1'b0, $sformatf("output %0d is index %04h data %04h, expected index %04h data %s", k,
                                      outputs[k][31:16], outputs[k][15:0], 16'(k),
                                      k >= FIRST_WEIGHTED ? $sformatf("%04h", 16'(energy * data_sign(k)))
                                                          : (data_sign(k) < 0 ? "below 0" : "above 0")));
            end
        end
        check(wrong == 0, $sformatf("%0d of %0d results wrong", wrong, SUM_SYMBOLS));
        for (int a = 0; a < REGISTER_ANTENNAS; a++) begin
            expect_read(WEIGHT + 12'(4 * a), 32'(amplitude[a]), $sformatf("WEIGHT[%0d]", a));
        end
        wait (stream_done);
    endtask

    // Model of the engine queue by the rules of the loop engine: a dump
    // written back in S8 while its antenna's previous dump is pending is an
    // overrun, otherwise it is queued at the edge that ends S8, and each
    // update takes six cycles from its pop, its done toggle in the flops from
    // the sixth
    task automatic engine_model(input int samples_per_symbol);
        bit pending [CONTEXT_COUNT];
        int done_at [CONTEXT_COUNT];
        int queue [$];
        int busy_until = 0;
        int antenna;
        int sample;
        int pushed;
        for (int a = 0; a < CONTEXT_COUNT; a++) begin
            pending[a] = 1'b0;
            done_at[a] = -1;
        end
        for (int cycle = 0; cycle < stream_tag.size() + 8; cycle++) begin
            for (int a = 0; a < CONTEXT_COUNT; a++) begin
                if (done_at[a] == cycle) begin
                    pending[a] = 1'b0;
                end
            end
            pushed = -1;
            sample = cycle - 8;
            if (sample >= 0 && sample < stream_tag.size() &&
                    (sample / CONTEXT_COUNT) % samples_per_symbol == samples_per_symbol - 1) begin
                antenna = stream_tag[sample];
                if (pending[antenna]) begin
                    add_event(antenna, stream_start + cycle + 3);
                end else begin
                    pending[antenna] = 1'b1;
                    pushed = antenna;
                end
            end
            if (cycle >= busy_until && queue.size() > 0) begin
                antenna = queue.pop_front();
                done_at[antenna] = cycle + 6;
                busy_until = cycle + 6;
            end
            if (pushed >= 0) begin
                queue.push_back(pushed);
            end
        end
    endtask

    function automatic void check_overruns(input string name, input int first_antenna, input logic [31:0] data,
                                           input int cleared_at [CONTEXT_COUNT]);
        for (int b = 0; b < 4; b++) begin
            check_count($sformatf("%s byte %0d (antenna %0d)", name, b, first_antenna + b), int'(data[8*b +: 8]),
                        first_antenna + b, cleared_at[first_antenna + b], 255);
        end
    endfunction

    // Overruns at 4 samples a symbol on zero samples, so that every loop
    // error is 0 and the dumps keep the nominal rate. The counter locks on
    // tag N - 2, so the last two antennas come first in each round and never
    // overrun, while antennas 4 and 5 do. OVERRUN_HI is then cleared one byte
    // at a time.
    task automatic scenario_overruns();
        localparam int SAMPLES = 6000;
        int cleared_at [CONTEXT_COUNT];
        logic [31:0] data;
        restart("overruns");
        axi_write(SUBCARRIER_NOMINAL, 32'h0040_0000, 4'hF);
        axi_write(SYMBOL_NOMINAL, 32'h0040_0000, 4'hF);
        start_run();
        round_robin(CONTEXT_COUNT - 2, SAMPLES, 1'b0);
        start_stream();
        engine_model(4);
        for (int a = 0; a < CONTEXT_COUNT; a++) begin
            cleared_at[a] = stream_start - 1000;
        end
        wait_sent(SAMPLES / 2);
        axi_read(OVERRUN_LO, data);
        check_overruns("OVERRUN_LO", 0, data, cleared_at);
        axi_read(OVERRUN_HI, data);
        check_overruns("OVERRUN_HI", 4, data, cleared_at);
        for (int a = 4; a < 6; a++) begin
            check(events_between(a, cleared_at[a], access_cycle - SLACK, 255) > 0,
                  $sformatf("the model gives antenna %0d no overrun, so its byte cannot show one", a));
        end
        for (int b = 0; b < 2; b++) begin
            axi_write(OVERRUN_HI, 32'hFFFF_FFFF, 4'(1 << b));
            cleared_at[4 + b] = access_cycle;
            repeat (100) @(posedge core_clk);
            axi_read(OVERRUN_HI, data);
            check_overruns("OVERRUN_HI", 4, data, cleared_at);
        end
        axi_read(OVERRUN_LO, data);
        check_overruns("OVERRUN_LO", 0, data, cleared_at);
        wait (stream_done);
    endtask

    initial begin
        fork
            begin
                scenario_sum();
                scenario_bubble();
                scenario_weights();
                scenario_overruns();
            end
            begin
                #200_000_000;
                check(1'b0, "the scenarios did not finish within 200 us");
            end
        join_any
        $display("contexts_tb: N=%0d: %0d passed, %0d failed", CONTEXT_COUNT, passed, failed);
        if (failed > 0) begin
            $fatal(1, "contexts_tb: %0d checks failed", failed);
        end
        $finish;
    end

endmodule
