// Smoke test of the integrated top: program, stream the workload, compare sym_*
`timescale 1ns / 1ps

module top_smoke_tb;

    localparam real CORE_PERIOD = 7.142;

    // Clocks, 2:1 with rising edges aligned
    logic core_clk = 1'b0;
    logic reg_clk = 1'b0;

    initial begin
        #(CORE_PERIOD);
        forever begin
            core_clk = 1'b1;
            reg_clk = 1'b1;
            #(CORE_PERIOD / 2.0);
            core_clk = 1'b0;
            #(CORE_PERIOD / 2.0);
            core_clk = 1'b1;
            reg_clk = 1'b0;
            #(CORE_PERIOD / 2.0);
            core_clk = 1'b0;
            #(CORE_PERIOD / 2.0);
        end
    end

    logic        core_rst_n = 1'b0;
    logic        reg_rst_n = 1'b0;
    logic        smp_valid = 1'b0;
    logic [3:0]  smp_slot = '0;
    logic [11:0] smp_i = '0;
    logic [11:0] smp_q = '0;
    logic        sym_valid;
    logic        sym_ready = 1'b1;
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
    logic        s_axi_bready = 1'b0;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_arvalid = 1'b0;
    logic        s_axi_arready;
    logic [11:0] s_axi_araddr = '0;
    logic        s_axi_rvalid;
    logic        s_axi_rready = 1'b0;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [7:0]  scan_in = '0;
    logic [7:0]  scan_out;
    logic        bist_en = 1'b0;
    logic        bist_done;
    logic        bist_fail;

    mikulov_ssc dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .smp_valid     (smp_valid),
        .smp_slot      (smp_slot),
        .smp_i         (smp_i),
        .smp_q         (smp_q),
        .sym_valid     (sym_valid),
        .sym_ready     (sym_ready),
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
        .s_axi_bready  (s_axi_bready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .bist_en       (bist_en),
        .bist_done     (bist_done),
        .bist_fail     (bist_fail)
    );

    int errors = 0;

    // Vector files: hex words separated by white space, // comment lines
    logic [31:0] config_words [$];
    logic [31:0] stimulus [$];
    logic [31:0] expected [$];
    int compare_count;

    task automatic read_words(input string path, output logic [31:0] words [$]);
        int file;
        string line;
        string token;
        byte character;
        logic [31:0] word;
        words.delete();
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "cannot open %s", path);
        end
        while ($fgets(line, file) > 0) begin
            if (line.len() >= 2 && line.substr(0, 1) == "//") begin
                continue;
            end
            token = "";
            for (int n = 0; n <= line.len(); n++) begin
                character = (n < line.len()) ? line.getc(n) : 8'h20;
                if (character inside {8'h20, 8'h09, 8'h0A, 8'h0D}) begin
                    if (token.len() > 0) begin
                        void'($sscanf(token, "%h", word));
                        words.push_back(word);
                        token = "";
                    end
                end else begin
                    token = {token, string'(character)};
                end
            end
        end
        $fclose(file);
    endtask

    // AXI accesses, driven just after a reg_clk edge
    task automatic axi_write(input logic [11:0] addr, input logic [31:0] data);
        int waited;
        @(posedge reg_clk);
        #1;
        s_axi_awaddr = addr;
        s_axi_awvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = 4'hF;
        s_axi_wvalid = 1'b1;
        s_axi_bready = 1'b1;
        waited = 0;
        do begin
            @(posedge reg_clk);
            waited++;
        end while (!(s_axi_awready && s_axi_wready) && waited < 100);
        #1;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        waited = 0;
        while (!s_axi_bvalid && waited < 100) begin
            @(posedge reg_clk);
            #1;
            waited++;
        end
        if (!s_axi_bvalid || s_axi_bresp != 2'b00) begin
            errors++;
            $display("SMOKE ERROR: write of %08h to %03h: BVALID %b BRESP %b", data, addr, s_axi_bvalid, s_axi_bresp);
        end
        @(posedge reg_clk);
        #1;
        s_axi_bready = 1'b0;
    endtask

    task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
        int waited;
        @(posedge reg_clk);
        #1;
        s_axi_araddr = addr;
        s_axi_arvalid = 1'b1;
        s_axi_rready = 1'b1;
        waited = 0;
        do begin
            @(posedge reg_clk);
            waited++;
        end while (!s_axi_arready && waited < 100);
        #1;
        s_axi_arvalid = 1'b0;
        waited = 0;
        while (!s_axi_rvalid && waited < 100) begin
            @(posedge reg_clk);
            #1;
            waited++;
        end
        data = s_axi_rdata;
        if (!s_axi_rvalid || s_axi_rresp != 2'b00) begin
            errors++;
            $display("SMOKE ERROR: read of %03h: RVALID %b RRESP %b", addr, s_axi_rvalid, s_axi_rresp);
        end
        @(posedge reg_clk);
        #1;
        s_axi_rready = 1'b0;
    endtask

    // Output capture
    int outputs = 0;
    int matched = 0;
    int first_mismatch = -1;

    always @(posedge core_clk) begin
        if (sym_valid && sym_ready && outputs < compare_count) begin
            if ({sym_index, sym_data} === expected[outputs]) begin
                matched++;
            end else begin
                if (first_mismatch < 0) begin
                    first_mismatch = outputs;
                end
                if (outputs - matched < 10) begin
                    $display("SMOKE MISMATCH output %0d: index %04h data %04h, expected index %04h data %04h",
                             outputs, sym_index, sym_data, expected[outputs][31:16], expected[outputs][15:0]);
                end
            end
            outputs++;
        end
    end

    initial begin
        string case_dir;
        logic [31:0] data;
        int last_cycle;
        if (!$value$plusargs("cases=%s", case_dir)) begin
            case_dir = "tests/cases/workload";
        end
        read_words({case_dir, "/config.memh"}, config_words);
        read_words({case_dir, "/stimulus.memh"}, stimulus);
        read_words({case_dir, "/expected.memh"}, expected);
        if (!$value$plusargs("outputs=%d", compare_count)) begin
            compare_count = 50;
        end
        if (compare_count > expected.size()) begin
            compare_count = expected.size();
        end
        $display("smoke: %0d configuration words, %0d stimulus words, %0d expected outputs, comparing %0d",
                 config_words.size(), stimulus.size(), expected.size(), compare_count);

        // Reset
        repeat (20) @(posedge core_clk);
        #1;
        core_rst_n = 1'b1;
        reg_rst_n = 1'b1;
        repeat (10) @(posedge reg_clk);

        axi_read(12'h000, data);
        if (data != 32'h4D530208) begin
            errors++;
            $display("SMOKE ERROR: ID reads %08h", data);
        end

        // Configuration
        for (int n = 0; n + 1 < config_words.size(); n += 2) begin
            if (config_words[n] == 32'hFFFFFFFF) begin
                break;
            end
            axi_write(config_words[n][11:0], config_words[n + 1]);
        end
        for (int n = 0; n + 1 < config_words.size(); n += 2) begin
            if (config_words[n] == 32'hFFFFFFFF) begin
                break;
            end
            axi_read(config_words[n][11:0], data);
            if (data != config_words[n + 1]) begin
                errors++;
                $display("SMOKE ERROR: register %03h reads %08h, written %08h", config_words[n][11:0], data, config_words[n + 1]);
            end
        end
        repeat (32) @(posedge core_clk);

        // Stimulus, word n in core cycle n
        for (int n = 0; n < stimulus.size(); n++) begin
            @(posedge core_clk);
            #0.5;
            smp_valid = stimulus[n][28];
            smp_slot = stimulus[n][27:24];
            smp_i = stimulus[n][23:12];
            smp_q = stimulus[n][11:0];
            if (outputs >= compare_count) begin
                break;
            end
        end
        @(posedge core_clk);
        #0.5;
        smp_valid = 1'b0;
        last_cycle = 0;
        while (outputs < compare_count && last_cycle < 2000) begin
            @(posedge core_clk);
            last_cycle++;
        end

        axi_read(12'h080, data);
        $display("smoke: STATUS %08h", data);
        $display("smoke: %0d of %0d compared outputs matched%s", matched, compare_count,
                 (first_mismatch < 0) ? "" : $sformatf(", first mismatch at output %0d", first_mismatch));
        if (outputs < compare_count) begin
            errors++;
            $display("SMOKE ERROR: only %0d outputs arrived", outputs);
        end
        if (compare_count == 0 || matched != compare_count) begin
            errors++;
        end
        if (errors == 0) begin
            $display("SMOKE PASS");
        end else begin
            $display("SMOKE FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
