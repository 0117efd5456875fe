// Unit testbench for the reset synchronizers, AXI slave and register file
`timescale 1ps / 1ps

module control_tb;

    localparam int CORE_HALF_PERIOD = 3571;
    localparam int REG_PERIOD = 4 * CORE_HALF_PERIOD;
    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    // Clocks, 2:1 with rising edges aligned
    logic core_clk = 1'b0;
    logic reg_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic reg_rst_n = 1'b0;
    logic test_mode = 1'b0;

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

    // AXI signals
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

    // Status inputs
    logic        sts_locked = 1'b0;
    logic [7:0]  ev_drop = '0;
    logic        ev_discard = 1'b0;
    logic        ev_gap = 1'b0;
    logic        ev_resync = 1'b0;
    logic [7:0]  ev_overrun = '0;
    logic        ev_lost = 1'b0;
    logic        ev_late = 1'b0;
    logic [47:0] sts_weights = {8{6'd16}};
    logic [15:0] sts_read_index = 16'h0000;
    logic [9:0]  sts_out_level = 10'd0;
    logic        sts_bist_done = 1'b0;
    logic        sts_bist_fail = 1'b0;
    logic [9:0]  sts_bist_fail_map = '0;

    // Device under test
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
    logic ev_nominal_written;
    logic ev_shifts_written;

    logic cfg_run;
    logic cfg_weight_hold;
    logic [7:0] cfg_active;
    logic [3:0] cfg_soft_shift;
    logic [1:0] cfg_comb_shift;
    logic [3:0] cfg_mom_log2;
    logic [3:0] cfg_weight_shift;
    logic [23:0] cfg_carrier_nominal;
    logic [23:0] cfg_subcarrier_nominal;
    logic [23:0] cfg_symbol_nominal;
    logic [23:0] cfg_loop_gains;
    logic [15:0] cfg_timeout;
    logic [127:0] cfg_index_offset;

    reset_sync u_core_reset (
        .clk(core_clk),
        .rst_in_n(core_rst_n),
        .test_mode(test_mode),
        .rst_n(core_reset_n),
        .going_down(core_going_down)
    );

    reset_sync u_reg_reset (
        .clk(reg_clk),
        .rst_in_n(reg_rst_n),
        .test_mode(test_mode),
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

    register_file u_regs (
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
        .sts_locked(sts_locked),
        .ev_drop(ev_drop),
        .ev_discard(ev_discard),
        .ev_gap(ev_gap),
        .ev_resync(ev_resync),
        .ev_overrun(ev_overrun),
        .ev_lost(ev_lost),
        .ev_late(ev_late),
        .sts_weights(sts_weights),
        .sts_read_index(sts_read_index),
        .sts_out_level(sts_out_level),
        .sts_bist_done(sts_bist_done),
        .sts_bist_fail(sts_bist_fail),
        .sts_bist_fail_map(sts_bist_fail_map)
    );

    // Check bookkeeping
    int checks_passed = 0;
    int checks_failed = 0;
    string test_name = "start";

    function automatic void check(input bit condition, input string message);
        if (condition) begin
            checks_passed++;
        end else begin
            checks_failed++;
            $display("FAIL [%s] at %0t: %s", test_name, $time, message);
        end
    endfunction

    // REVISION changes with every release, so the run list gives it (+revision=, eight hex digits)
    logic [31:0] expected_revision;

    function automatic void read_revision();
        string text;
        bit hex_digits;
        if (!$value$plusargs("revision=%s", text)) begin
            $display("FAIL [revision]: the bench reads REVISION, but no +revision= gives the value to expect");
            $fatal(1, "control_tb: +revision= missing");
        end
        hex_digits = (text.len() == 8);
        for (int n = 0; n < text.len(); n++) begin
            if (!(text[n] inside {["0":"9"], ["a":"f"], ["A":"F"]})) begin
                hex_digits = 1'b0;
            end
        end
        if (!hex_digits) begin
            $display("FAIL [revision]: +revision=%s is not eight hex digits", text);
            $fatal(1, "control_tb: +revision= malformed");
        end
        expected_revision = text.atohex();
        $display("control_tb: REVISION expected to read %08h", expected_revision);
    endfunction

    // Shadow of the writable registers
    logic        shadow_run;
    logic        shadow_weight_hold;
    logic [7:0]  shadow_enable;
    logic [31:0] shadow_shifts;
    logic [23:0] shadow_carrier;
    logic [23:0] shadow_subcarrier;
    logic [23:0] shadow_symbol;
    logic [23:0] shadow_gains;
    logic [15:0] shadow_timeout;
    logic [15:0] shadow_offset [8];

    function automatic void shadow_reset();
        shadow_run = 1'b0;
        shadow_weight_hold = 1'b0;
        shadow_enable = 8'hFF;
        shadow_shifts = 32'h08050204;
        shadow_carrier = 24'h000000;
        shadow_subcarrier = 24'h200000;
        shadow_symbol = 24'h200000;
        shadow_gains = 24'h706060;
        shadow_timeout = 16'h0400;
        for (int a = 0; a < 8; a++) begin
            shadow_offset[a] = 16'h0000;
        end
    endfunction

    function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] data, input logic [3:0] strobes);
        logic [31:0] mask;
        for (int b = 0; b < 4; b++) begin
            mask[8*b +: 8] = {8{strobes[b]}};
        end
        return (old_value & ~mask) | (data & mask);
    endfunction

    function automatic void shadow_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobes);
        logic [31:0] control;
        control = merge({16'h0, shadow_enable, 6'h0, shadow_weight_hold, shadow_run}, data, strobes);
        case (addr[11:2])
            10'h001: begin
                shadow_run = control[0];
                shadow_weight_hold = control[1];
                shadow_enable = control[15:8];
            end
            10'h002: shadow_shifts = merge(shadow_shifts, data, strobes) & 32'h0F0F030F;
            10'h003: shadow_carrier = 24'(merge({8'h0, shadow_carrier}, data, strobes));
            10'h004: shadow_subcarrier = 24'(merge({8'h0, shadow_subcarrier}, data, strobes));
            10'h005: shadow_symbol = 24'(merge({8'h0, shadow_symbol}, data, strobes));
            10'h006: shadow_gains = 24'(merge({8'h0, shadow_gains}, data, strobes));
            10'h007: shadow_timeout = 16'(merge({16'h0, shadow_timeout}, data, strobes));
            default: begin
                if (addr[11:5] == 7'h02) begin
                    shadow_offset[addr[4:2]] = 16'(merge({16'h0, shadow_offset[addr[4:2]]}, data, strobes));
                end
            end
        endcase
    endfunction

    // Expected read value of a writable or constant register
    function automatic logic [31:0] shadow_read(input logic [11:0] addr);
        case (addr[11:2])
            10'h000: return 32'h4D530208;
            10'h001: return {16'h0, shadow_enable, 6'h0, shadow_weight_hold, shadow_run};
            10'h002: return shadow_shifts;
            10'h003: return {8'h0, shadow_carrier};
            10'h004: return {8'h0, shadow_subcarrier};
            10'h005: return {8'h0, shadow_symbol};
            10'h006: return {8'h0, shadow_gains};
            10'h007: return {16'h0, shadow_timeout};
            default: begin
                if (addr[11:5] == 7'h02) begin
                    return {16'h0, shadow_offset[addr[4:2]]};
                end
                return 32'h0;
            end
        endcase
    endfunction

    // Status registers are checked by the directed reads only
    function automatic bit shadow_known(input logic [11:0] addr);
        return (addr[11:8] != 4'h0) || (addr[7] == 1'b0);
    endfunction

    // AXI master
    // Each command drives AW and W after their own delays, or AR, or a write
    // and a read of the same register in the same cycle.
    typedef struct {
        bit          write;
        bit          read;
        logic [11:0] addr;
        logic [31:0] data;
        logic [3:0]  strobes;
        int          aw_delay;
        int          w_delay;
    } command_t;

    typedef struct {
        bit          write;
        logic [1:0]  resp;
        logic [31:0] data;
    } response_t;

    command_t  command_queue [$];
    response_t response_queue [$];
    command_t  active_command;
    bit        master_busy = 1'b0;
    int        aw_wait;
    int        w_wait;
    bit        aw_done;
    bit        w_done;
    bit        ar_done;
    bit        random_traffic = 1'b0;
    int        ready_percent = 100;
    int        stall_count = 0;

    function automatic command_t random_command();
        command_t command;
        int pick;
        command.write = ($urandom_range(0, 1) == 1);
        command.read = !command.write;
        pick = $urandom_range(0, 15);
        if (pick < 8) begin
            command.addr = 12'h004 + 12'(4 * $urandom_range(0, 6));
        end else if (pick < 13) begin
            command.addr = 12'h040 + 12'(4 * $urandom_range(0, 7));
        end else if (pick == 13) begin
            command.addr = 12'h000;
        end else begin
            command.addr = 12'h100 + 12'($urandom_range(0, 255) * 4);
        end
        command.data = $urandom();
        command.strobes = 4'($urandom_range(0, 15));
        command.aw_delay = $urandom_range(0, 2);
        command.w_delay = $urandom_range(0, 2);
        return command;
    endfunction

    // The master is normally reset with the register domain
    bit   master_follows_reset = 1'b1;
    logic master_reset_n;
    assign master_reset_n = reg_rst_n || !master_follows_reset;

    always @(posedge reg_clk or negedge master_reset_n) begin
        if (!master_reset_n) begin
            s_axi_awvalid <= 1'b0;
            s_axi_wvalid <= 1'b0;
            s_axi_arvalid <= 1'b0;
            s_axi_bready <= 1'b0;
            s_axi_rready <= 1'b0;
            master_busy <= 1'b0;
        end else begin
            s_axi_bready <= ($urandom_range(1, 100) <= ready_percent);
            s_axi_rready <= ($urandom_range(1, 100) <= ready_percent);
            if (master_busy) begin
                if (active_command.write) begin
                    if (s_axi_awvalid && s_axi_awready) begin
                        s_axi_awvalid <= 1'b0;
                        aw_done = 1'b1;
                    end else if (!aw_done && !s_axi_awvalid) begin
                        if (aw_wait == 0) begin
                            s_axi_awvalid <= 1'b1;
                        end else begin
                            aw_wait = aw_wait - 1;
                        end
                    end
                    if (s_axi_wvalid && s_axi_wready) begin
                        s_axi_wvalid <= 1'b0;
                        w_done = 1'b1;
                    end else if (!w_done && !s_axi_wvalid) begin
                        if (w_wait == 0) begin
                            s_axi_wvalid <= 1'b1;
                        end else begin
                            w_wait = w_wait - 1;
                        end
                    end
                end
                if (active_command.read) begin
                    if (s_axi_arvalid && s_axi_arready) begin
                        s_axi_arvalid <= 1'b0;
                        ar_done = 1'b1;
                    end
                end
                if (aw_done && w_done && ar_done) begin
                    master_busy <= 1'b0;
                end
            end else if (command_queue.size() > 0 || random_traffic) begin
                if (command_queue.size() > 0) begin
                    active_command = command_queue.pop_front();
                end else begin
                    active_command = random_command();
                end
                master_busy <= 1'b1;
                aw_done = !active_command.write;
                w_done = !active_command.write;
                ar_done = !active_command.read;
                aw_wait = active_command.aw_delay;
                w_wait = active_command.w_delay;
                s_axi_awaddr <= active_command.addr;
                s_axi_wdata <= active_command.data;
                s_axi_wstrb <= active_command.strobes;
                s_axi_araddr <= active_command.addr;
                if (active_command.write && active_command.aw_delay == 0) begin
                    s_axi_awvalid <= 1'b1;
                end
                if (active_command.write && active_command.w_delay == 0) begin
                    s_axi_wvalid <= 1'b1;
                end
                if (active_command.read) begin
                    s_axi_arvalid <= 1'b1;
                end
                if (active_command.write) begin
                    aw_wait = (active_command.aw_delay > 0) ? active_command.aw_delay - 1 : 0;
                    w_wait = (active_command.w_delay > 0) ? active_command.w_delay - 1 : 0;
                end
            end
        end
    end

    // Scoreboard
    // One transfer is in flight at most, and every accepted transfer gets one
    // response. The answer is SLVERR when the slave saw the core domain going
    // down before answering, else OKAY after the register file performed it.
    // A transfer that meets the register domain's own flag is never answered.
    bit          in_flight = 1'b0;
    bit          flight_write;
    logic [11:0] flight_addr;
    logic [31:0] flight_data;
    logic [3:0]  flight_strobes;
    int          flight_performed;
    logic [31:0] flight_expected;
    int          flight_edges;
    bit          flight_answered;
    bit          flight_met_reset;
    bit          flight_core_flag;
    bit          flight_reg_flag;
    int          accepted_count = 0;
    int          response_count = 0;
    int          performed_count = 0;
    int          lost_count = 0;
    int          error_count = 0;
    int          flag_refusals = 0;
    int          performed_then_refused = 0;
    bit          flag_seen = 1'b0;

    function automatic void start_flight(input bit write, input logic [11:0] addr);
        check(!in_flight, "transfer accepted with a transfer in flight");
        check(core_reset_n === 1'b1, "transfer accepted while the register file is in reset");
        in_flight = 1'b1;
        flight_write = write;
        flight_addr = addr;
        flight_performed = 0;
        flight_edges = 0;
        flight_answered = 1'b0;
        flight_met_reset = 1'b0;
        flight_core_flag = core_going_down;
        flight_reg_flag = reg_going_down;
        accepted_count++;
    endfunction

    function automatic void end_flight(input logic [1:0] resp, input logic [31:0] data, input bit write);
        response_count++;
        check(in_flight && flight_write == write, "response without a matching transfer in flight");
        check(!flight_reg_flag, "response to a transfer that met the register domain's flag");
        check(flight_performed <= 1, "transfer performed more than once");
        if (flight_core_flag) begin
            check(resp == SLVERR, "transfer unanswered when the core went down is not answered SLVERR");
            check(write || data == 32'h0, "read answered SLVERR with data");
            error_count++;
            performed_then_refused += flight_performed;
        end else begin
            check(resp == OKAY && flight_performed == 1, "OKAY response without the transfer performed once");
            if (!write && shadow_known(flight_addr)) begin
                check(data == flight_expected, $sformatf("read of %03h gave %08h, expected %08h", flight_addr, data, flight_expected));
            end
        end
        response_queue.push_back('{write: write, resp: resp, data: data});
        in_flight = 1'b0;
    endfunction

    always @(posedge reg_clk) begin
        // Readies low from the edge after either flag
        if (flag_seen) begin
            check(!s_axi_awready && !s_axi_wready && !s_axi_arready, "ready high after a going-down flag");
        end
        flag_seen = core_going_down || reg_going_down;

        if (s_axi_awready != s_axi_wready) begin
            check(1'b0, "AWREADY and WREADY differ");
        end

        if (!reg_reset_n) begin
            if (in_flight) begin
                lost_count++;
            end
            in_flight = 1'b0;
            check(!s_axi_awready && !s_axi_wready && !s_axi_arready && !s_axi_bvalid && !s_axi_rvalid,
                  "slave output high in reset");
        end else begin
            // Answer timing and the flags seen before it
            if (in_flight && !flight_answered) begin
                flight_edges++;
                if (s_axi_bvalid || s_axi_rvalid) begin
                    flight_answered = 1'b1;
                    if (flight_core_flag) begin
                        check(flight_edges <= 2, $sformatf("SLVERR valid %0d edges after acceptance", flight_edges));
                    end else begin
                        check(flight_edges == 2, $sformatf("response valid %0d edges after acceptance", flight_edges));
                    end
                end else begin
                    flight_core_flag |= core_going_down;
                    flight_reg_flag |= reg_going_down;
                end
            end
            if (s_axi_bvalid && s_axi_bready) begin
                end_flight(s_axi_bresp, 32'h0, 1'b1);
            end
            if (s_axi_rvalid && s_axi_rready) begin
                end_flight(s_axi_rresp, s_axi_rdata, 1'b0);
            end
            if (s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready) begin
                start_flight(1'b1, s_axi_awaddr);
                flight_data = s_axi_wdata;
                flight_strobes = s_axi_wstrb;
            end
            if (s_axi_arvalid && s_axi_arready) begin
                start_flight(1'b0, s_axi_araddr);
            end
        end
    end

    // Core side: every performed request must be the accepted one, whole
    logic perform_now;
    assign perform_now = u_regs.take;

    always @(posedge core_clk) begin
        if (core_reset_n !== 1'b1) begin
            shadow_reset();
            if (in_flight && flight_performed == 0) begin
                flight_met_reset = 1'b1;
            end
            if (core_reset_n === 1'b0) begin
                check(!ev_nominal_written && !ev_shifts_written, "write event in reset");
            end
        end else if (perform_now) begin
            performed_count++;
            check(in_flight, "request performed with nothing in flight");
            check(!flight_met_reset, "request that arrived in reset performed after it");
            check(!reg_going_down && !core_going_down, "request performed while a domain is going down");
            check(req_write == flight_write, "request kind differs from the accepted transfer");
            check(req_addr == flight_addr[11:2], $sformatf("request address %03h differs from the accepted %03h", {req_addr, 2'b00}, flight_addr));
            if (flight_write) begin
                check(req_wdata == flight_data && req_wstrb == flight_strobes, "request data or strobes differ from the accepted transfer");
                shadow_write(flight_addr, flight_data, flight_strobes);
            end else begin
                flight_expected = shadow_read(flight_addr);
            end
            check(ev_nominal_written == (flight_write && flight_addr[11:2] inside {10'h003, 10'h004, 10'h005}),
                  "NOMINAL write event differs from the performed write");
            check(ev_shifts_written == (flight_write && flight_addr[11:2] == 10'h002),
                  "SHIFTS write event differs from the performed write");
            flight_performed++;
        end else begin
            check(!ev_nominal_written && !ev_shifts_written, "write event without a performed write");
            if (u_regs.request_pending && (reg_going_down || core_going_down)) begin
                flag_refusals++;
            end
        end
    end

    // Configuration outputs follow the shadow
    bit compare_outputs = 1'b1;
    logic [3:0] shadow_mom_log2;

    always @(negedge core_clk) begin
        if (compare_outputs && core_reset_n === 1'b1) begin
            shadow_mom_log2 = shadow_shifts[19:16];
            if (shadow_mom_log2 == 0) begin
                shadow_mom_log2 = 1;
            end else if (shadow_mom_log2 > 8) begin
                shadow_mom_log2 = 8;
            end
            check(cfg_run == shadow_run, "cfg_run differs");
            check(cfg_weight_hold == shadow_weight_hold, "cfg_weight_hold differs");
            check(cfg_active == (shadow_enable & ~u_regs.dropped), "cfg_active differs");
            check(cfg_soft_shift == shadow_shifts[3:0], "cfg_soft_shift differs");
            check(cfg_comb_shift == shadow_shifts[9:8], "cfg_comb_shift differs");
            check(cfg_mom_log2 == shadow_mom_log2, "cfg_mom_log2 differs");
            check(cfg_weight_shift == shadow_shifts[27:24], "cfg_weight_shift differs");
            check(cfg_carrier_nominal == shadow_carrier, "cfg_carrier_nominal differs");
            check(cfg_subcarrier_nominal == shadow_subcarrier, "cfg_subcarrier_nominal differs");
            check(cfg_symbol_nominal == shadow_symbol, "cfg_symbol_nominal differs");
            check(cfg_loop_gains == shadow_gains, "cfg_loop_gains differs");
            check(cfg_timeout == shadow_timeout, "cfg_timeout differs");
            for (int a = 0; a < 8; a++) begin
                check(cfg_index_offset[16*a +: 16] == shadow_offset[a], $sformatf("cfg_index_offset[%0d] differs", a));
            end
        end
    end

    // Synchronizer invariants: the flag leads the domain reset by two edges
    // and stays up until the domain reset is released
    logic [2:0] core_flag_history = '0;
    logic       core_reset_before = 1'b0;
    logic [2:0] reg_flag_history = '0;
    logic       reg_reset_before = 1'b0;

    always @(negedge core_clk) begin
        if (!test_mode && core_reset_n !== 1'bx) begin
            if (core_reset_before && !core_reset_n) begin
                check(core_flag_history[1:0] == 2'b11 && core_going_down, "core reset fell without the flag two edges ahead");
            end
            if (core_flag_history[0] && !core_going_down) begin
                check(!core_reset_before && core_reset_n, "core flag fell before the core domain left reset");
            end
            if (!core_reset_n) begin
                check(core_going_down, "core flag low in reset");
            end
            core_flag_history = {core_flag_history[1:0], core_going_down};
            core_reset_before = core_reset_n;
        end
    end

    always @(negedge reg_clk) begin
        if (!test_mode && reg_reset_n !== 1'bx) begin
            if (reg_reset_before && !reg_reset_n) begin
                check(reg_flag_history[1:0] == 2'b11 && reg_going_down, "register reset fell without the flag two edges ahead");
            end
            if (reg_flag_history[0] && !reg_going_down) begin
                check(!reg_reset_before && reg_reset_n, "register flag fell before the register domain left reset");
            end
            if (!reg_reset_n) begin
                check(reg_going_down, "register flag low in reset");
            end
            reg_flag_history = {reg_flag_history[1:0], reg_going_down};
            reg_reset_before = reg_reset_n;
        end
    end

    // Directed access
    task automatic wait_reg_cycles(input int count);
        repeat (count) @(posedge reg_clk);
    endtask

    task automatic wait_core_cycles(input int count);
        repeat (count) @(posedge core_clk);
    endtask

    task automatic take_response(output response_t response);
        int waited;
        waited = 0;
        while (response_queue.size() == 0 && waited < 200) begin
            @(posedge reg_clk);
            waited++;
        end
        if (response_queue.size() == 0) begin
            check(1'b0, "no response within 200 register cycles");
            response = '{write: 1'b0, resp: 2'b11, data: 32'hDEADDEAD};
        end else begin
            response = response_queue.pop_front();
        end
    endtask

    task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobes,
                             output logic [1:0] resp, input int aw_delay = 0, input int w_delay = 0);
        response_t response;
        command_queue.push_back('{write: 1'b1, read: 1'b0, addr: addr, data: data, strobes: strobes,
                                  aw_delay: aw_delay, w_delay: w_delay});
        take_response(response);
        check(response.write, "expected a write response");
        resp = response.resp;
    endtask

    task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
        response_t response;
        command_queue.push_back('{write: 1'b0, read: 1'b1, addr: addr, data: 32'h0, strobes: 4'h0,
                                  aw_delay: 0, w_delay: 0});
        take_response(response);
        check(!response.write, "expected a read response");
        data = response.data;
        resp = response.resp;
    endtask

    task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input string what);
        logic [31:0] data;
        logic [1:0] resp;
        axi_read(addr, data, resp);
        check(resp == OKAY, $sformatf("%s: response %0d", what, resp));
        check(data == expected, $sformatf("%s: read %08h, expected %08h", what, data, expected));
    endtask

    task automatic expect_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobes, input string what);
        logic [1:0] resp;
        axi_write(addr, data, strobes, resp);
        check(resp == OKAY, $sformatf("%s: response %0d", what, resp));
    endtask

    task automatic drain();
        int waited;
        waited = 0;
        while ((command_queue.size() > 0 || master_busy || in_flight) && waited < 400) begin
            @(posedge reg_clk);
            waited++;
        end
        check(waited < 400, "traffic did not drain");
        wait_reg_cycles(4);
        response_queue.delete();
    endtask

    task automatic power_on_reset();
        core_rst_n = 1'b0;
        reg_rst_n = 1'b0;
        wait_core_cycles(12);
        #1000;
        core_rst_n = 1'b1;
        reg_rst_n = 1'b1;
        wait_reg_cycles(6);
    endtask

    // Reset values
    task automatic test_reset_values();
        test_name = "reset_values";
        expect_read(12'h000, 32'h4D530208, "ID");
        expect_read(12'h004, 32'h0000FF00, "CONTROL");
        expect_read(12'h008, 32'h08050204, "SHIFTS");
        expect_read(12'h00C, 32'h00000000, "CARRIER_NOMINAL");
        expect_read(12'h010, 32'h00200000, "SUBCARRIER_NOMINAL");
        expect_read(12'h014, 32'h00200000, "SYMBOL_NOMINAL");
        expect_read(12'h018, 32'h00706060, "LOOP_GAINS");
        expect_read(12'h01C, 32'h00000400, "TIMEOUT");
        for (int a = 0; a < 8; a++) begin
            expect_read(12'h040 + 12'(4 * a), 32'h0, $sformatf("INDEX_OFFSET[%0d]", a));
        end
        expect_read(12'h080, 32'h0000FF00, "STATUS");
        expect_read(12'h084, 32'h0, "DROPPED");
        expect_read(12'h088, 32'h0, "DISCARD_COUNT");
        expect_read(12'h08C, 32'h0, "GAP_COUNT");
        expect_read(12'h090, 32'h0, "LOST_COUNT");
        expect_read(12'h094, 32'h0, "RESYNC_COUNT");
        expect_read(12'h098, 32'h0, "LATE_COUNT");
        expect_read(12'h0A0, 32'h0, "OVERRUN_LO");
        expect_read(12'h0A4, 32'h0, "OVERRUN_HI");
        for (int a = 0; a < 8; a++) begin
            expect_read(12'h0C0 + 12'(4 * a), 32'd16, $sformatf("WEIGHT[%0d]", a));
        end
        expect_read(12'h0E0, 32'h0, "READ_INDEX");
        expect_read(12'h0E4, 32'h0, "OUT_LEVEL");
        expect_read(12'h0F0, 32'h0, "BIST_STATUS");
        expect_read(12'h0F4, expected_revision, "REVISION");
        check(cfg_run == 1'b0 && !cfg_weight_hold && cfg_active == 8'hFF && cfg_mom_log2 == 4'd5, "configuration outputs after reset");
    endtask

    // Writes, strobes and read-back
    task automatic test_write_read();
        logic [11:0] addr;
        logic [31:0] data;
        test_name = "write_read";
        for (int pass = 0; pass < 3; pass++) begin
            for (int r = 1; r < 8; r++) begin
                addr = 12'(4 * r);
                data = $urandom();
                expect_write(addr, data, 4'hF, "full write");
                expect_read(addr, shadow_read(addr), "full write read-back");
            end
            for (int a = 0; a < 8; a++) begin
                addr = 12'h040 + 12'(4 * a);
                data = $urandom();
                expect_write(addr, data, 4'hF, "offset write");
                expect_read(addr, shadow_read(addr), "offset read-back");
            end
        end

        // Byte strobes
        expect_write(12'h00C, 32'h00123456, 4'hF, "carrier");
        expect_write(12'h00C, 32'hFFFFFFFF, 4'b0100, "carrier byte 2");
        expect_read(12'h00C, 32'h00FF3456, "carrier after byte 2 write");
        expect_write(12'h00C, 32'h00000000, 4'b0000, "carrier no strobe");
        expect_read(12'h00C, 32'h00FF3456, "carrier after empty strobe");
        expect_write(12'h048, 32'hABCD1234, 4'b0001, "offset 2 byte 0");
        expect_read(12'h048, {16'h0, shadow_offset[2][15:8], 8'h34}, "offset 2 after byte 0 write");

        // MOM_LOG2 clamp, read back as written
        expect_write(12'h008, 32'h08000204, 4'hF, "MOM_LOG2 0");
        expect_read(12'h008, 32'h08000204, "SHIFTS with MOM_LOG2 0");
        check(cfg_mom_log2 == 4'd1, "MOM_LOG2 0 acts as 1");
        expect_write(12'h008, 32'h08090204, 4'hF, "MOM_LOG2 9");
        check(cfg_mom_log2 == 4'd8, "MOM_LOG2 9 acts as 8");
        expect_write(12'h008, 32'h080F0204, 4'hF, "MOM_LOG2 15");
        check(cfg_mom_log2 == 4'd8, "MOM_LOG2 15 acts as 8");
        expect_read(12'h008, 32'h080F0204, "SHIFTS with MOM_LOG2 15");
        expect_write(12'h008, 32'hFFFFFFFF, 4'hF, "SHIFTS all ones");
        expect_read(12'h008, 32'h0F0F030F, "SHIFTS keeps its fields only");
        expect_write(12'h008, 32'h08050204, 4'hF, "SHIFTS restore");

        // Read-only and unmapped addresses
        expect_write(12'h000, 32'h12345678, 4'hF, "ID write");
        expect_read(12'h000, 32'h4D530208, "ID after write");
        expect_write(12'h030, 32'hFFFFFFFF, 4'hF, "unmapped write");
        expect_write(12'h0C4, 32'hFFFFFFFF, 4'hF, "WEIGHT write");
        expect_write(12'hFFC, 32'hFFFFFFFF, 4'hF, "top write");
        expect_read(12'h030, 32'h0, "unmapped read");
        expect_read(12'h100, 32'h0, "read above the map");
        expect_read(12'hFFC, 32'h0, "read at the top");
        expect_read(12'h0C4, 32'd16, "WEIGHT after write");
        expect_read(12'h00E, 32'h00FF3456, "low address bits ignored");

        // Status inputs
        sts_locked = 1'b1;
        sts_weights = {6'd63, 6'd1, 6'd2, 6'd3, 6'd4, 6'd5, 6'd6, 6'd7};
        sts_read_index = 16'hBEEF;
        sts_out_level = 10'd512;
        sts_bist_done = 1'b1;
        sts_bist_fail = 1'b1;
        sts_bist_fail_map = 10'b1000000101;
        wait_core_cycles(2);
        expect_read(12'h080, {16'h0, shadow_enable, 8'h01}, "STATUS locked");
        expect_read(12'h0C0, 32'd7, "WEIGHT[0]");
        expect_read(12'h0DC, 32'd63, "WEIGHT[7]");
        expect_read(12'h0E0, 32'h0000BEEF, "READ_INDEX");
        expect_read(12'h0E4, 32'd512, "OUT_LEVEL");
        expect_read(12'h0F0, 32'h02050003, "BIST_STATUS");
        sts_locked = 1'b0;
        sts_weights = {8{6'd16}};
        sts_read_index = 16'h0;
        sts_out_level = 10'd0;
        sts_bist_done = 1'b0;
        sts_bist_fail = 1'b0;
        sts_bist_fail_map = '0;
    endtask

    // AW and W in either order, write and read together
    task automatic test_ordering();
        response_t first;
        response_t second;
        logic [1:0] resp;
        logic [31:0] value;
        test_name = "ordering";
        axi_write(12'h010, 32'h00111111, 4'hF, resp, 3, 0);
        check(resp == OKAY, "W ahead of AW");
        expect_read(12'h010, 32'h00111111, "after W ahead of AW");
        axi_write(12'h010, 32'h00222222, 4'hF, resp, 0, 4);
        check(resp == OKAY, "AW ahead of W");
        expect_read(12'h010, 32'h00222222, "after AW ahead of W");

        // Write and read of one register in the same cycle
        for (int trial = 0; trial < 8; trial++) begin
            value = $urandom() & 32'h00FFFFFF;
            command_queue.push_back('{write: 1'b1, read: 1'b1, addr: 12'h014, data: value, strobes: 4'hF,
                                      aw_delay: 0, w_delay: 0});
            take_response(first);
            take_response(second);
            check(first.write && !second.write, "write answered ahead of the read");
            check(first.resp == OKAY && second.resp == OKAY, "same-cycle responses OKAY");
            check(second.data == value, $sformatf("same-cycle read gave %08h, expected the new %08h", second.data, value));
        end
    endtask

    // Counters and DROPPED
    // In the clear-wins test every event fires in the very core cycle in which
    // its clear or readmit is performed.
    bit events_follow_clears = 1'b0;

    always @(negedge core_clk) begin
        if (events_follow_clears) begin
            ev_discard <= u_regs.clear_discard;
            ev_gap <= u_regs.clear_gap;
            ev_lost <= u_regs.clear_lost;
            ev_late <= u_regs.clear_late;
            ev_resync <= u_regs.clear_resync;
            ev_overrun <= u_regs.clear_overrun;
            ev_drop <= {8{u_regs.write_dropped}} & 8'b00100100;
        end
    end

    task automatic pulse_events(input int count);
        repeat (count) begin
            @(negedge core_clk);
            ev_discard = 1'b1;
            ev_gap = 1'b1;
            ev_lost = 1'b1;
            ev_late = 1'b1;
            ev_resync = 1'b1;
            ev_overrun = 8'hFF;
            @(negedge core_clk);
            ev_discard = 1'b0;
            ev_gap = 1'b0;
            ev_lost = 1'b0;
            ev_late = 1'b0;
            ev_resync = 1'b0;
            ev_overrun = 8'h00;
        end
    endtask

    task automatic test_counters();
        test_name = "counters";
        expect_write(12'h004, 32'h0000FF02, 4'hF, "CONTROL WEIGHT_HOLD alone");
        check(cfg_weight_hold && !cfg_run, "cfg_weight_hold set without cfg_run");
        expect_read(12'h004, 32'h0000FF02, "CONTROL with WEIGHT_HOLD");
        expect_write(12'h004, 32'h00000001, 4'b0001, "CONTROL byte 0, RUN only");
        check(!cfg_weight_hold && cfg_run, "cfg_weight_hold cleared by the byte 0 write");
        expect_read(12'h004, 32'h0000FF01, "CONTROL with RUN");
        expect_write(12'h004, 32'h0000FF00, 4'hF, "CONTROL all antennas enabled");
        pulse_events(5);
        expect_read(12'h088, 32'd5, "DISCARD_COUNT after 5");
        expect_read(12'h08C, 32'd5, "GAP_COUNT after 5");
        expect_read(12'h090, 32'd5, "LOST_COUNT after 5");
        expect_read(12'h094, 32'd5, "RESYNC_COUNT after 5");
        expect_read(12'h098, 32'd5, "LATE_COUNT after 5");
        expect_read(12'h0A0, 32'h05050505, "OVERRUN_LO after 5");
        expect_read(12'h0A4, 32'h05050505, "OVERRUN_HI after 5");

        // Per-byte clear of the overrun counters
        expect_write(12'h0A0, 32'h0, 4'b0101, "OVERRUN_LO clear bytes 0 and 2");
        expect_read(12'h0A0, 32'h05000500, "OVERRUN_LO after byte clear");
        expect_write(12'h094, 32'h0, 4'b0010, "RESYNC_COUNT write of byte 1");
        expect_read(12'h094, 32'd5, "RESYNC_COUNT kept");
        expect_write(12'h088, 32'hFFFF, 4'hF, "DISCARD_COUNT clear");
        expect_read(12'h088, 32'd0, "DISCARD_COUNT cleared");
        expect_read(12'h08C, 32'd5, "GAP_COUNT kept");

        // Saturation
        @(negedge core_clk);
        ev_discard = 1'b1;
        ev_gap = 1'b1;
        ev_lost = 1'b1;
        ev_late = 1'b1;
        ev_resync = 1'b1;
        ev_overrun = 8'hFF;
        wait_core_cycles(65540);
        @(negedge core_clk);
        ev_discard = 1'b0;
        ev_gap = 1'b0;
        ev_lost = 1'b0;
        ev_late = 1'b0;
        ev_resync = 1'b0;
        ev_overrun = 8'h00;
        expect_read(12'h088, 32'hFFFF, "DISCARD_COUNT saturates");
        expect_read(12'h08C, 32'hFFFF, "GAP_COUNT saturates");
        expect_read(12'h090, 32'hFFFF, "LOST_COUNT saturates");
        expect_read(12'h094, 32'hFF, "RESYNC_COUNT saturates");
        expect_read(12'h098, 32'hFFFF, "LATE_COUNT saturates");
        expect_read(12'h0A0, 32'hFFFFFFFF, "OVERRUN_LO saturates");
        expect_read(12'h0A4, 32'hFFFFFFFF, "OVERRUN_HI saturates");

        // DROPPED
        @(negedge core_clk);
        ev_drop = 8'b10010001;
        @(negedge core_clk);
        ev_drop = 8'b00000000;
        wait_core_cycles(2);
        check(cfg_active == 8'b01101110, "cfg_active drops antennas 0, 4 and 7");
        expect_read(12'h084, 32'h91, "DROPPED");
        expect_read(12'h080, 32'h00006E00, "STATUS ACTIVE");
        expect_write(12'h084, 32'h00000081, 4'hF, "readmit 0 and 7");
        expect_read(12'h084, 32'h10, "DROPPED after readmit");
        check(cfg_active == 8'b11101111, "cfg_active after readmit");
        expect_write(12'h084, 32'h000000FF, 4'b0010, "readmit without strobe 0");
        expect_read(12'h084, 32'h10, "DROPPED kept without strobe 0");
        expect_write(12'h004, 32'h0000F001, 4'hF, "CONTROL enable 4 to 7");
        check(cfg_active == 8'b11100000 && cfg_run, "cfg_active follows ANT_ENABLE and DROPPED");
        expect_write(12'h084, 32'h000000FF, 4'hF, "readmit all");
        expect_write(12'h004, 32'h0000FF00, 4'hF, "CONTROL restore");
    endtask

    // A clear or readmit in the very cycle of an event
    task automatic test_clear_wins();
        test_name = "clear_wins";
        expect_write(12'h088, 32'h0, 4'hF, "DISCARD_COUNT clear");
        expect_write(12'h08C, 32'h0, 4'hF, "GAP_COUNT clear");
        expect_write(12'h090, 32'h0, 4'hF, "LOST_COUNT clear");
        expect_write(12'h094, 32'h0, 4'hF, "RESYNC_COUNT clear");
        expect_write(12'h098, 32'h0, 4'hF, "LATE_COUNT clear");
        expect_write(12'h0A0, 32'h0, 4'hF, "OVERRUN_LO clear");
        expect_write(12'h0A4, 32'h0, 4'hF, "OVERRUN_HI clear");
        pulse_events(3);
        expect_read(12'h088, 32'd3, "DISCARD_COUNT after 3");
        expect_read(12'h0A4, 32'h03030303, "OVERRUN_HI after 3");

        events_follow_clears = 1'b1;
        expect_write(12'h088, 32'h0, 4'hF, "DISCARD_COUNT clear with event");
        expect_write(12'h08C, 32'h0, 4'hF, "GAP_COUNT clear with event");
        expect_write(12'h090, 32'h0, 4'hF, "LOST_COUNT clear with event");
        expect_write(12'h094, 32'h0, 4'hF, "RESYNC_COUNT clear with event");
        expect_write(12'h098, 32'h0, 4'hF, "LATE_COUNT clear with event");
        expect_write(12'h0A0, 32'h0, 4'hF, "OVERRUN_LO clear with event");
        expect_write(12'h0A4, 32'h0, 4'hF, "OVERRUN_HI clear with event");
        expect_write(12'h084, 32'hFF, 4'hF, "readmit with drop of 2 and 5");
        events_follow_clears = 1'b0;
        @(negedge core_clk);
        ev_discard = 1'b0;
        ev_gap = 1'b0;
        ev_lost = 1'b0;
        ev_late = 1'b0;
        ev_resync = 1'b0;
        ev_overrun = 8'h00;
        ev_drop = 8'h00;

        expect_read(12'h088, 32'd0, "DISCARD_COUNT clear beats increment");
        expect_read(12'h08C, 32'd0, "GAP_COUNT clear beats increment");
        expect_read(12'h090, 32'd0, "LOST_COUNT clear beats increment");
        expect_read(12'h094, 32'd0, "RESYNC_COUNT clear beats increment");
        expect_read(12'h098, 32'd0, "LATE_COUNT clear beats increment");
        expect_read(12'h0A0, 32'd0, "OVERRUN_LO clear beats increment");
        expect_read(12'h0A4, 32'd0, "OVERRUN_HI clear beats increment");
        expect_read(12'h084, 32'h24, "drop beats readmit");
        expect_write(12'h084, 32'hFF, 4'hF, "readmit all");
        expect_read(12'h084, 32'h00, "DROPPED clear");
    endtask

    // core_rst_n falls 1 ns after an edge that accepts a write
    task automatic test_core_reset_during_write();
        logic [1:0] resp;
        response_t response;
        int handshake_edge;
        test_name = "core_reset_write";
        for (int trial = 0; trial < 4; trial++) begin
            command_queue.push_back('{write: 1'b1, read: 1'b0, addr: 12'h00C, data: 32'h00ABCDEF - trial,
                                      strobes: 4'hF, aw_delay: 0, w_delay: 0});
            // Wait for AWVALID, WVALID and the readies all high in one cycle
            handshake_edge = 0;
            while (!(s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready) && handshake_edge < 50) begin
                @(negedge reg_clk);
                handshake_edge++;
            end
            @(posedge reg_clk);
            #1000;
            core_rst_n = 1'b0;
            // A second write arrives while the core domain goes down
            command_queue.push_back('{write: 1'b1, read: 1'b0, addr: 12'h010, data: 32'h00135790,
                                      strobes: 4'hF, aw_delay: 0, w_delay: 0});
            take_response(response);
            check(response.write && response.resp == OKAY, "write accepted just before core_rst_n fell is answered OKAY");
            wait_core_cycles(10 + 3 * trial);
            check(!s_axi_awready && !s_axi_arready, "readies low while the core domain is in reset");
            #1000;
            core_rst_n = 1'b1;
            take_response(response);
            check(response.write && response.resp == OKAY, "write waiting through the reset is performed after it");
            check(cfg_subcarrier_nominal == 24'h135790, "write waiting through the reset took effect");
            check(cfg_carrier_nominal == 24'h000000, "core reset cleared CARRIER_NOMINAL");
            expect_read(12'h00C, 32'h0, "CARRIER_NOMINAL after core reset");
        end
    endtask

    // reg_rst_n falls at every offset around a write. The core domain must take
    // the request whole or not at all. A master that keeps its request through
    // the reset gets requests accepted while the register domain goes down.
    task automatic test_reg_reset_during_write();
        int performed_before;
        int taken;
        int dropped;
        logic [31:0] data;
        test_name = "reg_reset_write";
        for (int follow = 1; follow >= 0; follow--) begin
            master_follows_reset = follow[0];
            taken = 0;
            dropped = 0;
            for (int delta = 0; delta < 4 * REG_PERIOD; delta += 1000) begin
                data = {16'($urandom_range(0, 65535)), 16'(delta)};
                performed_before = performed_count;
                @(posedge reg_clk);
                #1;
                command_queue.push_back('{write: 1'b1, read: 1'b0, addr: 12'h040 + 12'(4 * (delta % 8)), data: data,
                                          strobes: 4'hF, aw_delay: 0, w_delay: 0});
                // Valids rise at the next edge, the handshake comes two edges later
                @(posedge reg_clk);
                #(delta);
                reg_rst_n = 1'b0;
                wait_reg_cycles(5);
                #3000;
                reg_rst_n = 1'b1;
                drain();
                if (performed_count > performed_before) begin
                    taken++;
                end else begin
                    dropped++;
                end
                check(cfg_index_offset[16 * (delta % 8) +: 16] == shadow_offset[delta % 8],
                      "index offset after a register reset around its write");
            end
            $display("control_tb: register reset around a write, master %s: %0d writes taken, %0d not taken, %0d core cycles refused for the flag",
                     follow ? "reset with it" : "not reset", taken, dropped, flag_refusals);
            check(taken > 0 && dropped > 0, "both outcomes of a register reset around a write were exercised");
        end
        check(flag_refusals > 0, "a request met the register domain's flag");
        master_follows_reset = 1'b1;
    endtask

    // First access right after a reset ends
    task automatic test_first_access_after_release();
        response_t response;
        int edges;
        test_name = "first_access";
        for (int trial = 0; trial < 2; trial++) begin
            // Core domain
            @(posedge reg_clk);
            #2000;
            core_rst_n = 1'b0;
            wait_core_cycles(9);
            #500;
            core_rst_n = 1'b1;
            @(posedge reg_clk);
            #1;
            command_queue.push_back('{write: 1'b1, read: 1'b0, addr: 12'h018, data: 32'h00123456 + trial,
                                      strobes: 4'hF, aw_delay: 0, w_delay: 0});
            edges = 0;
            while (core_going_down) begin
                @(posedge reg_clk);
            end
            while (!(s_axi_awvalid && s_axi_awready) && edges < 20) begin
                @(negedge reg_clk);
                edges++;
            end
            check(edges <= 2, $sformatf("first write after the core reset offered %0d half cycles after the flag fell", edges));
            take_response(response);
            check(response.resp == OKAY, "first write after the core reset is OKAY");
            expect_read(12'h018, 32'h00123456 + trial, "first write after the core reset took effect");

            // Register domain
            @(posedge reg_clk);
            #3000;
            reg_rst_n = 1'b0;
            wait_reg_cycles(6);
            #700;
            reg_rst_n = 1'b1;
            @(posedge reg_clk);
            #1;
            command_queue.push_back('{write: 1'b0, read: 1'b1, addr: 12'h018, data: 32'h0,
                                      strobes: 4'h0, aw_delay: 0, w_delay: 0});
            take_response(response);
            check(!response.write && response.resp == OKAY && response.data == 32'h00123456 + trial,
                  "first read after the register reset returns the configuration kept through it");
        end
    endtask

    // Resets at every offset across random traffic
    task automatic test_core_reset_sweep();
        test_name = "core_reset_sweep";
        ready_percent = 70;
        random_traffic = 1'b1;
        for (int offset = 0; offset < 2 * REG_PERIOD; offset += 500) begin
            @(posedge reg_clk);
            #(offset);
            core_rst_n = 1'b0;
            if (offset % 3000 == 1000) begin
                // Below the specified minimum width, down to less than one cycle
                #2000;
            end else begin
                wait_core_cycles($urandom_range(1, 12));
                #($urandom_range(1, 7000));
            end
            core_rst_n = 1'b1;
            wait_reg_cycles($urandom_range(6, 30));
        end
        random_traffic = 1'b0;
        drain();
        ready_percent = 100;
    endtask

    task automatic test_reg_reset_sweep();
        test_name = "reg_reset_sweep";
        ready_percent = 80;
        random_traffic = 1'b1;
        for (int offset = 0; offset < REG_PERIOD; offset += 250) begin
            @(posedge reg_clk);
            #(offset);
            reg_rst_n = 1'b0;
            if (offset % 3000 == 500) begin
                #1500;
            end else begin
                wait_reg_cycles($urandom_range(1, 8));
                #($urandom_range(1, 14000));
            end
            reg_rst_n = 1'b1;
            wait_reg_cycles($urandom_range(6, 30));
        end
        random_traffic = 1'b0;
        drain();
        ready_percent = 100;
    endtask

    task automatic test_random_traffic();
        test_name = "random_traffic";
        ready_percent = 60;
        random_traffic = 1'b1;
        wait_reg_cycles(3000);
        random_traffic = 1'b0;
        drain();
        ready_percent = 100;
    endtask

    // Synchronizer bypass in test mode, both domains reset together as in scan
    task automatic test_bypass();
        test_name = "test_mode";
        compare_outputs = 1'b0;
        test_mode = 1'b1;
        #100;
        check(core_reset_n == 1'b1 && !core_going_down && reg_reset_n == 1'b1 && !reg_going_down, "bypass with the ports high");
        core_rst_n = 1'b0;
        reg_rst_n = 1'b0;
        #100;
        check(core_reset_n == 1'b0 && core_going_down && reg_reset_n == 1'b0 && reg_going_down, "bypass follows the ports at once");
        core_rst_n = 1'b1;
        reg_rst_n = 1'b1;
        #100;
        check(core_reset_n == 1'b1 && !core_going_down && reg_reset_n == 1'b1 && !reg_going_down, "bypass release");
        test_mode = 1'b0;
        core_rst_n = 1'b0;
        wait_core_cycles(8);
        core_rst_n = 1'b1;
        wait_reg_cycles(6);
        compare_outputs = 1'b1;
    endtask

    // Synchronizer timing: flag two edges after the fall, reset two after that
    task automatic test_sync_timing();
        int edge_count;
        int flag_edge;
        int reset_edge;
        int release_edge;
        int flag_fall_edge;
        test_name = "sync_timing";
        @(posedge core_clk);
        #1000;
        core_rst_n = 1'b0;
        flag_edge = -1;
        reset_edge = -1;
        for (edge_count = 1; edge_count <= 8; edge_count++) begin
            @(posedge core_clk);
            #1;
            if (flag_edge < 0 && core_going_down) begin
                flag_edge = edge_count;
            end
            if (reset_edge < 0 && !core_reset_n) begin
                reset_edge = edge_count;
            end
        end
        check(flag_edge == 2, $sformatf("going_down rose at edge %0d", flag_edge));
        check(reset_edge == 4, $sformatf("domain reset fell at edge %0d", reset_edge));
        #1000;
        core_rst_n = 1'b1;
        release_edge = -1;
        flag_fall_edge = -1;
        for (edge_count = 1; edge_count <= 8; edge_count++) begin
            @(posedge core_clk);
            #1;
            if (release_edge < 0 && core_reset_n) begin
                release_edge = edge_count;
            end
            if (flag_fall_edge < 0 && !core_going_down) begin
                flag_fall_edge = edge_count;
            end
        end
        check(release_edge == 4 && flag_fall_edge == 4, $sformatf("release at edge %0d, flag fell at edge %0d", release_edge, flag_fall_edge));
        wait_reg_cycles(4);

        // A pulse caught by one edge only
        for (int width = 1000; width <= 7000; width += 2000) begin
            @(posedge core_clk);
            #(2 * CORE_HALF_PERIOD - width / 2);
            core_rst_n = 1'b0;
            #(width);
            core_rst_n = 1'b1;
            wait_reg_cycles(6);
        end
    endtask

    // Accounting across everything
    task automatic final_accounting();
        test_name = "accounting";
        check(response_count + lost_count == accepted_count,
              $sformatf("%0d accepted, %0d answered, %0d lost with a register reset", accepted_count, response_count, lost_count));
        $display("control_tb: %0d transfers accepted, %0d performed, %0d answered SLVERR (%0d of them performed first), %0d lost with a register reset",
                 accepted_count, performed_count, error_count, performed_then_refused, lost_count);
    endtask

    // A decode copy of the response toggle forced away from the original
    // must stop the run (cycles from tests/cases/register_copy)
    initial begin
        int break_cycle;
        if ($value$plusargs("break_copy=%d", break_cycle)) begin
            repeat (break_cycle) @(posedge core_clk);
            if (u_regs.rsp_toggle) begin
                force u_regs.rsp_toggle_decode = 1'b0;
            end else begin
                force u_regs.rsp_toggle_decode = 1'b1;
            end
            repeat (2) @(posedge core_clk);
            release u_regs.rsp_toggle_decode;
        end
    end

    initial begin
        int seed;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        read_revision();
        shadow_reset();
        power_on_reset();
        test_reset_values();
        test_write_read();
        test_ordering();
        test_counters();
        test_clear_wins();
        test_sync_timing();
        test_core_reset_during_write();
        test_reg_reset_during_write();
        test_first_access_after_release();
        test_random_traffic();
        test_core_reset_sweep();
        test_reg_reset_sweep();
        test_bypass();
        test_reset_values();
        final_accounting();
        $display("control_tb: %0d passed, %0d failed", checks_passed, checks_failed);
        if (checks_failed > 0) begin
            $fatal(1, "control_tb: %0d checks failed", checks_failed);
        end
        $finish;
    end

endmodule
