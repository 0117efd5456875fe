// Byte strobes on the per-antenna fields of the register file at 8, 9 and 10 contexts
`timescale 1ps / 1ps

module strobe_check #(
    parameter int CONTEXT_COUNT = 8
) (
    input  logic core_clk,
    input  logic reg_clk,
    input  logic core_rst_n,
    input  logic reg_rst_n,
    output bit   done,
    output int   passed,
    output int   failed
);

    localparam logic [11:0] CONTROL = 12'h004;
    localparam logic [11:0] STATUS = 12'h080;
    localparam logic [11:0] DROPPED = 12'h084;
    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [CONTEXT_COUNT-1:0] ALL_ANTENNAS = '1;
    localparam logic [31:0] ANTENNA_FIELD = 32'(ALL_ANTENNAS);
    localparam logic [31:0] CONTROL_FIELDS = (ANTENNA_FIELD << 8) | 32'h3;

    logic        s_axi_awvalid = 1'b0;
    logic        s_axi_awready;
    logic [11:0] s_axi_awaddr = '0;
    logic        s_axi_wvalid = 1'b0;
    logic        s_axi_wready;
    logic [31:0] s_axi_wdata = '0;
    logic [3:0]  s_axi_wstrb = '0;
    logic        s_axi_bvalid;
    logic        s_axi_bready = 1'b1;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_arvalid = 1'b0;
    logic        s_axi_arready;
    logic [11:0] s_axi_araddr = '0;
    logic        s_axi_rvalid;
    logic        s_axi_rready = 1'b1;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;

    logic [CONTEXT_COUNT-1:0] ev_drop = '0;

    logic core_reset_n;
    logic core_going_down;
    logic reg_reset_n;
    logic reg_going_down;
    logic req_toggle;
    logic req_write;
    logic [11:2] req_addr;
    logic [31:0] req_wdata;
    logic [3:0] req_wstrb;
    logic rsp_toggle;
    logic [31:0] rsp_rdata;

    logic cfg_run;
    logic cfg_weight_hold;
    logic [CONTEXT_COUNT-1:0] cfg_active;
    logic [3:0] cfg_soft_shift;
    logic [1:0] cfg_comb_shift;
    logic [3:0] cfg_mom_log2;
    logic [3:0] cfg_weight_shift;
    logic [23:0] cfg_carrier_nominal;
    logic [23:0] cfg_subcarrier_nominal;
    logic [23:0] cfg_symbol_nominal;
    logic [23:0] cfg_loop_gains;
    logic [15:0] cfg_timeout;
    logic [16*CONTEXT_COUNT-1:0] cfg_index_offset;
    logic ev_nominal_written;
    logic ev_shifts_written;

    reset_sync u_core_reset (
        .clk(core_clk),
        .rst_in_n(core_rst_n),
        .test_mode(1'b0),
        .rst_n(core_reset_n),
        .going_down(core_going_down)
    );

    reset_sync u_reg_reset (
        .clk(reg_clk),
        .rst_in_n(reg_rst_n),
        .test_mode(1'b0),
        .rst_n(reg_reset_n),
        .going_down(reg_going_down)
    );

    axi_slave u_axi (
        .clk(reg_clk),
        .rst_n(reg_reset_n),
        .reg_going_down(reg_going_down),
        .core_going_down(core_going_down),
        .s_axi_awvalid(s_axi_awvalid),
        .s_axi_awready(s_axi_awready),
        .s_axi_awaddr(s_axi_awaddr),
        .s_axi_wvalid(s_axi_wvalid),
        .s_axi_wready(s_axi_wready),
        .s_axi_wdata(s_axi_wdata),
        .s_axi_wstrb(s_axi_wstrb),
        .s_axi_bvalid(s_axi_bvalid),
        .s_axi_bready(s_axi_bready),
        .s_axi_bresp(s_axi_bresp),
        .s_axi_arvalid(s_axi_arvalid),
        .s_axi_arready(s_axi_arready),
        .s_axi_araddr(s_axi_araddr),
        .s_axi_rvalid(s_axi_rvalid),
        .s_axi_rready(s_axi_rready),
        .s_axi_rdata(s_axi_rdata),
        .s_axi_rresp(s_axi_rresp),
        .req_toggle(req_toggle),
        .req_write(req_write),
        .req_addr(req_addr),
        .req_wdata(req_wdata),
        .req_wstrb(req_wstrb),
        .rsp_toggle(rsp_toggle),
        .rsp_rdata(rsp_rdata)
    );

    register_file #(.CONTEXT_COUNT(CONTEXT_COUNT)) u_regs (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(1'b0),
        .core_going_down(core_going_down),
        .reg_going_down(reg_going_down),
        .req_toggle(req_toggle),
        .req_write(req_write),
        .req_addr(req_addr),
        .req_wdata(req_wdata),
        .req_wstrb(req_wstrb),
        .rsp_toggle(rsp_toggle),
        .rsp_rdata(rsp_rdata),
        .cfg_run(cfg_run),
        .cfg_weight_hold(cfg_weight_hold),
        .cfg_active(cfg_active),
        .cfg_soft_shift(cfg_soft_shift),
        .cfg_comb_shift(cfg_comb_shift),
        .cfg_mom_log2(cfg_mom_log2),
        .cfg_weight_shift(cfg_weight_shift),
        .cfg_carrier_nominal(cfg_carrier_nominal),
        .cfg_subcarrier_nominal(cfg_subcarrier_nominal),
        .cfg_symbol_nominal(cfg_symbol_nominal),
        .cfg_loop_gains(cfg_loop_gains),
        .cfg_timeout(cfg_timeout),
        .cfg_index_offset(cfg_index_offset),
        .ev_nominal_written(ev_nominal_written),
        .ev_shifts_written(ev_shifts_written),
        .sts_locked(1'b0),
        .ev_drop(ev_drop),
        .ev_discard(1'b0),
        .ev_gap(1'b0),
        .ev_resync(1'b0),
        .ev_overrun('0),
        .ev_lost(1'b0),
        .ev_late(1'b0),
        .sts_weights({CONTEXT_COUNT{6'd16}}),
        .sts_read_index(16'h0),
        .sts_out_level(10'd0),
        .sts_bist_done(1'b0),
        .sts_bist_fail(1'b0),
        .sts_bist_fail_map('0)
    );

    // Checks
    function automatic void check(input bit condition, input string message);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            if (failed <= 20) begin
                $display("FAIL [N=%0d] %s", CONTEXT_COUNT, message);
            end
        end
    endfunction

    function automatic logic [31:0] byte_mask(input logic [3:0] strobes);
        logic [31:0] mask;
        for (int b = 0; b < 4; b++) begin
            mask[8*b +: 8] = {8{strobes[b]}};
        end
        return mask;
    endfunction

    // AXI master, one transfer at a time. It drives and samples at the
    // falling register edge, so a ready seen there completes its handshake at
    // the next rising edge. Both response readies stay high.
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
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        while (!s_axi_bvalid && waited < 200) begin
            @(negedge reg_clk);
            waited++;
        end
        check(s_axi_bvalid && s_axi_bresp == OKAY,
              $sformatf("write of %08h to %03h with strobes %04b: no OKAY response", data, address, strobes));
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
        s_axi_arvalid = 1'b0;
        while (!s_axi_rvalid && waited < 200) begin
            @(negedge reg_clk);
            waited++;
        end
        data = s_axi_rdata;
        check(s_axi_rvalid && s_axi_rresp == OKAY, $sformatf("read of %03h: no OKAY response", address));
    endtask

    task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
        logic [31:0] data;
        axi_read(address, data);
        check(data === expected, $sformatf("%s: %03h reads %08h, expected %08h", what, address, data, expected));
    endtask

    task automatic drop_all();
        @(negedge core_clk);
        ev_drop = '1;
        @(negedge core_clk);
        ev_drop = '0;
    endtask

    // A write changes a bit only where the strobe of its byte is set, and a 1
    // in DROPPED readmits its antenna only there.
    localparam logic [31:0] PATTERNS [3] = '{32'hFFFF_FFFF, 32'h5555_5555, 32'hAAAA_AAAA};

    task automatic test_dropped();
        logic [31:0] expected;
        logic [3:0] lanes;
        for (int strobes = 0; strobes < 16; strobes++) begin
            lanes = 4'(strobes);
            for (int p = 0; p < 3; p++) begin
                drop_all();
                expect_read(DROPPED, ANTENNA_FIELD, "DROPPED after every antenna dropped");
                axi_write(DROPPED, PATTERNS[p], lanes);
                expected = ANTENNA_FIELD & ~(PATTERNS[p] & byte_mask(lanes));
                expect_read(DROPPED, expected,
                            $sformatf("DROPPED after %08h written with strobes %04b", PATTERNS[p], lanes));
                expect_read(STATUS, (ANTENNA_FIELD & ~expected) << 8,
                            $sformatf("ACTIVE after DROPPED %08h written with strobes %04b", PATTERNS[p], lanes));
                check(cfg_active === CONTEXT_COUNT'(~expected),
                      $sformatf("cfg_active %b after DROPPED %08h written with strobes %04b", cfg_active,
                                PATTERNS[p], lanes));
            end
        end
        axi_write(DROPPED, 32'hFFFF_FFFF, 4'hF);
        expect_read(DROPPED, 32'h0, "DROPPED after every antenna readmitted");
    endtask

    task automatic test_control();
        logic [31:0] background;
        logic [31:0] value;
        logic [31:0] expected;
        logic [3:0] lanes;
        for (int strobes = 0; strobes < 16; strobes++) begin
            lanes = 4'(strobes);
            for (int p = 0; p < 3; p++) begin
                background = ~PATTERNS[p];
                value = PATTERNS[p];
                axi_write(CONTROL, background, 4'hF);
                expect_read(CONTROL, background & CONTROL_FIELDS, "CONTROL after a full write");
                axi_write(CONTROL, value, lanes);
                expected = ((background & ~byte_mask(lanes)) | (value & byte_mask(lanes))) & CONTROL_FIELDS;
                expect_read(CONTROL, expected,
                            $sformatf("CONTROL %08h after %08h written with strobes %04b", background, value, lanes));
                expect_read(STATUS, expected & (ANTENNA_FIELD << 8),
                            $sformatf("ACTIVE after CONTROL %08h written with strobes %04b", value, lanes));
                check(cfg_active === CONTEXT_COUNT'(expected >> 8) && cfg_run === expected[0] &&
                      cfg_weight_hold === expected[1],
                      $sformatf("configuration outputs after CONTROL %08h written with strobes %04b", value, lanes));
            end
        end
        axi_write(CONTROL, 32'h0000_0000, 4'hF);
    endtask

    // STATUS ignores writes under every strobe
    task automatic test_status();
        logic [31:0] status_before;
        logic [3:0] lanes;
        axi_write(CONTROL, CONTROL_FIELDS & ~32'h3, 4'hF);
        axi_read(STATUS, status_before);
        for (int strobes = 0; strobes < 16; strobes++) begin
            lanes = 4'(strobes);
            axi_write(STATUS, 32'h0000_0000, lanes);
            expect_read(STATUS, status_before, $sformatf("STATUS after a write with strobes %04b", lanes));
        end
    endtask

    initial begin
        done = 1'b0;
        passed = 0;
        failed = 0;
        wait (reg_rst_n && core_rst_n);
        repeat (8) @(posedge reg_clk);
        expect_read(12'h000, {24'h4D5302, 8'(CONTEXT_COUNT)}, "ID");
        expect_read(CONTROL, ANTENNA_FIELD << 8, "CONTROL after reset");
        expect_read(DROPPED, 32'h0, "DROPPED after reset");
        expect_read(STATUS, ANTENNA_FIELD << 8, "STATUS after reset");
        test_dropped();
        test_control();
        test_status();
        $display("strobes_tb: N=%0d: %0d passed, %0d failed", CONTEXT_COUNT, passed, failed);
        done = 1'b1;
    end

endmodule

module strobes_tb;

    localparam int CORE_HALF_PERIOD = 3125;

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

    bit done [3];
    int passed [3];
    int failed [3];

    strobe_check #(.CONTEXT_COUNT(8)) u_eight (
        .core_clk(core_clk), .reg_clk(reg_clk), .core_rst_n(core_rst_n), .reg_rst_n(reg_rst_n),
        .done(done[0]), .passed(passed[0]), .failed(failed[0])
    );

    strobe_check #(.CONTEXT_COUNT(9)) u_nine (
        .core_clk(core_clk), .reg_clk(reg_clk), .core_rst_n(core_rst_n), .reg_rst_n(reg_rst_n),
        .done(done[1]), .passed(passed[1]), .failed(failed[1])
    );

    strobe_check #(.CONTEXT_COUNT(10)) u_ten (
        .core_clk(core_clk), .reg_clk(reg_clk), .core_rst_n(core_rst_n), .reg_rst_n(reg_rst_n),
        .done(done[2]), .passed(passed[2]), .failed(failed[2])
    );

    initial begin
        int total_passed;
        int total_failed;
        repeat (12) @(posedge core_clk);
        #1000;
        core_rst_n = 1'b1;
        reg_rst_n = 1'b1;
        fork
            wait (done[0] && done[1] && done[2]);
            begin
                #1_000_000_000;
                $display("FAIL: the checks did not finish within 1 ms");
            end
        join_any
        total_passed = passed[0] + passed[1] + passed[2];
        total_failed = failed[0] + failed[1] + failed[2];
        if (!(done[0] && done[1] && done[2])) begin
            total_failed++;
        end
        $display("strobes_tb: %0d passed, %0d failed", total_passed, total_failed);
        if (total_failed > 0) begin
            $fatal(1, "strobes_tb: %0d checks failed", total_failed);
        end
        $finish;
    end

endmodule
