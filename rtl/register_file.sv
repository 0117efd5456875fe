// Configuration and status registers in the core clock domain. A request from
// the AXI slave is pending while its toggle differs from the response toggle,
// and the register file performs it at the next core edge, answering with the
// read data and the toggle. No request is taken while either domain is going
// down, and while the register domain goes down the response toggle follows
// the request toggle without answering.
// Every register sits behind a clock gate. The configuration groups are
// clocked on their own write strobe, each status counter on its event or its
// clear, and the response register while a request is pending.
module register_file #(
    parameter int CONTEXT_COUNT = 8
) (
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic                        scan_en,
    input  logic                        core_going_down,
    input  logic                        reg_going_down,

    input  logic                        req_toggle,
    input  logic                        req_write,
    input  logic [11:2]                 req_addr,
    input  logic [31:0]                 req_wdata,
    input  logic [3:0]                  req_wstrb,
    output logic                        rsp_toggle,
    output logic [31:0]                 rsp_rdata,

    output logic                        cfg_run,
    output logic                        cfg_weight_hold,
    output logic [CONTEXT_COUNT-1:0]    cfg_active,
    output logic [3:0]                  cfg_soft_shift,
    output logic [1:0]                  cfg_comb_shift,
    output logic [3:0]                  cfg_mom_log2,
    output logic [3:0]                  cfg_weight_shift,
    output logic [23:0]                 cfg_carrier_nominal,
    output logic [23:0]                 cfg_subcarrier_nominal,
    output logic [23:0]                 cfg_symbol_nominal,
    output logic [23:0]                 cfg_loop_gains,
    output logic [15:0]                 cfg_timeout,
    output logic [16*CONTEXT_COUNT-1:0] cfg_index_offset,
    output logic                        ev_nominal_written,
    output logic                        ev_shifts_written,

    input  logic                        sts_locked,
    input  logic [CONTEXT_COUNT-1:0]    ev_drop,
    input  logic                        ev_discard,
    input  logic                        ev_gap,
    input  logic                        ev_resync,
    input  logic [CONTEXT_COUNT-1:0]    ev_overrun,
    input  logic                        ev_lost,
    input  logic                        ev_late,
    input  logic [6*CONTEXT_COUNT-1:0]  sts_weights,
    input  logic [15:0]                 sts_read_index,
    input  logic [9:0]                  sts_out_level,
    input  logic                        sts_bist_done,
    input  logic                        sts_bist_fail,
    input  logic [CONTEXT_COUNT+1:0]    sts_bist_fail_map
);

    // Word addresses (byte offset / 4)
    localparam logic [11:2] ADDR_ID = 10'h000;
    localparam logic [11:2] ADDR_CONTROL = 10'h001;
    localparam logic [11:2] ADDR_SHIFTS = 10'h002;
    localparam logic [11:2] ADDR_CARRIER_NOMINAL = 10'h003;
    localparam logic [11:2] ADDR_SUBCARRIER_NOMINAL = 10'h004;
    localparam logic [11:2] ADDR_SYMBOL_NOMINAL = 10'h005;
    localparam logic [11:2] ADDR_LOOP_GAINS = 10'h006;
    localparam logic [11:2] ADDR_TIMEOUT = 10'h007;
    localparam logic [11:5] BLOCK_INDEX_OFFSET = 7'h02;
    localparam logic [11:2] ADDR_STATUS = 10'h020;
    localparam logic [11:2] ADDR_DROPPED = 10'h021;
    localparam logic [11:2] ADDR_DISCARD_COUNT = 10'h022;
    localparam logic [11:2] ADDR_GAP_COUNT = 10'h023;
    localparam logic [11:2] ADDR_LOST_COUNT = 10'h024;
    localparam logic [11:2] ADDR_RESYNC_COUNT = 10'h025;
    localparam logic [11:2] ADDR_LATE_COUNT = 10'h026;
    localparam logic [11:2] ADDR_OVERRUN_LOW = 10'h028;
    localparam logic [11:2] ADDR_OVERRUN_HIGH = 10'h029;
    localparam logic [11:5] BLOCK_WEIGHT = 7'h06;
    localparam int REGISTER_ANTENNAS = CONTEXT_COUNT < 8 ? CONTEXT_COUNT : 8;
    localparam logic [11:2] ADDR_READ_INDEX = 10'h038;
    localparam logic [11:2] ADDR_OUT_LEVEL = 10'h039;
    localparam logic [11:2] ADDR_BIST_STATUS = 10'h03C;
    localparam logic [11:2] ADDR_REVISION = 10'h03D;

    localparam logic [31:0] ID_VALUE = {24'h4D5302, 8'(CONTEXT_COUNT)};
    localparam logic [7:0] BASE_REVISION = 8'h23;

    // A metal-only change that moves a revision strap must flip its bit here
    // too, so that the RTL stays equal to the layout.
    localparam logic [7:0] METAL_STRAPS = 8'h00;

    logic request_pending;
    logic take;
    logic rsp_toggle_decode;
    logic response_pending;
    logic response_take;
    logic perform_write;
    logic [31:0] byte_mask;
    logic [31:0] read_data;
    logic [7:0] metal_revision;

    logic [CONTEXT_COUNT-1:0] ant_enable;
    logic [3:0] mom_log2_written;
    logic [CONTEXT_COUNT-1:0] dropped;
    logic [15:0] discard_count;
    logic [15:0] gap_count;
    logic [15:0] lost_count;
    logic [7:0] resync_count;
    logic [15:0] late_count;
    logic [CONTEXT_COUNT-1:0][7:0] overrun_count;
    logic [CONTEXT_COUNT-1:0][15:0] index_offset;

    logic write_control;
    logic write_shifts;
    logic write_carrier;
    logic write_subcarrier;
    logic write_symbol;
    logic write_gains;
    logic write_timeout;
    logic write_offset_block;
    logic write_dropped;
    logic readmit_write;
    logic [CONTEXT_COUNT-1:0] readmit;
    logic clear_discard;
    logic clear_gap;
    logic clear_lost;
    logic clear_resync;
    logic clear_late;
    logic [CONTEXT_COUNT-1:0] clear_overrun;
    logic [31:0] overrun_low;
    logic [31:0] overrun_high;
    logic unused_write_bits;

    logic control_clock;
    logic shifts_clock;
    logic carrier_clock;
    logic subcarrier_clock;
    logic symbol_clock;
    logic gains_clock;
    logic timeout_clock;
    logic offset_clock;
    logic dropped_clock;
    logic discard_clock;
    logic gap_clock;
    logic lost_clock;
    logic resync_clock;
    logic late_clock;
    logic overrun_clock;
    logic response_clock;

    // Request decode
    // The writes are decoded against a copy of the response toggle. The
    // response register and its gate keep the original, so the request
    // toggle reaches them through gates of their own, and the hold padding
    // that those short crossings need stays off the write decode.
    assign request_pending = req_toggle != rsp_toggle_decode;
    assign take = request_pending && !core_going_down && !reg_going_down;
    assign response_pending = req_toggle != rsp_toggle;
    assign response_take = response_pending && !core_going_down && !reg_going_down;
    assign perform_write = take && req_write;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            byte_mask[8*b +: 8] = {8{req_wstrb[b]}};
        end
    end

    assign unused_write_bits = ^{req_wdata[31:28], byte_mask[31:24]};

    assign write_control = perform_write && (req_addr == ADDR_CONTROL);
    assign write_shifts = perform_write && (req_addr == ADDR_SHIFTS);
    assign write_carrier = perform_write && (req_addr == ADDR_CARRIER_NOMINAL);
    assign write_subcarrier = perform_write && (req_addr == ADDR_SUBCARRIER_NOMINAL);
    assign write_symbol = perform_write && (req_addr == ADDR_SYMBOL_NOMINAL);
    assign write_gains = perform_write && (req_addr == ADDR_LOOP_GAINS);
    assign write_timeout = perform_write && (req_addr == ADDR_TIMEOUT);
    assign write_offset_block = perform_write && (req_addr[11:5] == BLOCK_INDEX_OFFSET);
    assign write_dropped = perform_write && (req_addr == ADDR_DROPPED);

    // A counter clears when any byte of it is written
    assign clear_discard = perform_write && (req_addr == ADDR_DISCARD_COUNT) && |req_wstrb[1:0];
    assign clear_gap = perform_write && (req_addr == ADDR_GAP_COUNT) && |req_wstrb[1:0];
    assign clear_lost = perform_write && (req_addr == ADDR_LOST_COUNT) && |req_wstrb[1:0];
    assign clear_resync = perform_write && (req_addr == ADDR_RESYNC_COUNT) && req_wstrb[0];
    assign clear_late = perform_write && (req_addr == ADDR_LATE_COUNT) && |req_wstrb[1:0];

    // Events for the tracking cluster
    assign ev_nominal_written = write_carrier || write_subcarrier || write_symbol;
    assign ev_shifts_written = write_shifts;

    // Antennas 8 and 9 have no overrun or weight register of their own
    always_comb begin
        clear_overrun = '0;
        for (int a = 0; a < REGISTER_ANTENNAS; a++) begin
            if (a < 4) begin
                clear_overrun[a] = perform_write && (req_addr == ADDR_OVERRUN_LOW) && req_wstrb[a % 4];
            end else begin
                clear_overrun[a] = perform_write && (req_addr == ADDR_OVERRUN_HIGH) && req_wstrb[a % 4];
            end
        end
    end

    // Configuration registers
    // Every gate of this file also opens while the core domain goes down, and
    // the registers keep their load conditions so that those edges hold them.
    // This lets each register take its reset value in a simulator that starts
    // with the domain reset already low, where no edge of it ever arrives.
    clock_gate u_control_gate (
        .clk         (clk),
        .enable      (write_control || core_going_down),
        .test_enable (scan_en),
        .gated_clk   (control_clock)
    );

    always_ff @(posedge control_clock or negedge rst_n) begin
        if (!rst_n) begin
            cfg_run <= 1'b0;
            cfg_weight_hold <= 1'b0;
            ant_enable <= '1;
        end else if (write_control) begin
            if (req_wstrb[0]) begin
                cfg_run <= req_wdata[0];
                cfg_weight_hold <= req_wdata[1];
            end
            ant_enable <= (ant_enable & ~byte_mask[8 +: CONTEXT_COUNT]) |
                          (req_wdata[8 +: CONTEXT_COUNT] & byte_mask[8 +: CONTEXT_COUNT]);
        end
    end

    clock_gate u_shifts_gate (
        .clk         (clk),
        .enable      (write_shifts || core_going_down),
        .test_enable (scan_en),
        .gated_clk   (shifts_clock)
    );

    always_ff @(posedge shifts_clock or negedge rst_n) begin
        if (!rst_n) begin
            cfg_soft_shift <= 4'd4;
            cfg_comb_shift <= 2'd2;
            mom_log2_written <= 4'd5;
            cfg_weight_shift <= 4'd8;
        end else if (write_shifts) begin
            if (req_wstrb[0]) begin
                cfg_soft_shift <= req_wdata[3:0];
            end
            if (req_wstrb[1]) begin
                cfg_comb_shift <= req_wdata[9:8];
            end
            if (req_wstrb[2]) begin
                mom_log2_written <= req_wdata[19:16];
            end
            if (req_wstrb[3]) begin
                cfg_weight_shift <= req_wdata[27:24];
            end
        end
    end

    clock_gate u_carrier_gate (
        .clk         (clk),
        .enable      (write_carrier || core_going_down),
        .test_enable (scan_en),
        .gated_clk   (carrier_clock)
    );

    always_ff @(posedge carrier_clock or negedge rst_n) begin
        if (!rst_n) begin
            cfg_carrier_nominal <= 24'h000000;
        end else if (write_carrier) begin
            cfg_carrier_nominal <= (cfg_carrier_nominal & ~byte_mask[23:0]) | (req_wdata[23:0] & byte_mask[23:0]);
        end
    end

    clock_gate u_subcarrier_gate (
        .clk         (clk),
        .enable      (write_subcarrier || core_going_down),
        .test_enable (scan_en),
        .gated_clk   (subcarrier_clock)
    );

    always_ff @(posedge subcarrier_clock or negedge rst_n) begin
        if (!rst_n) begin
            cfg_subcarrier_nominal <= 24'h200000;
        end else if (write_subcarrier) begin
            cfg_subcarrier_nominal <= (cfg_subcarrier_nominal & ~byte_mask[23:0]) | (req_wdata[23:0] & byte_mask[23:0]);
        end
    end

    clock_gate u_symbol_gate (
        .clk         (clk),
        .enable      (write_symbol || core_going_down),
        .test_enable (scan_en),
        .gated_clk   (symbol_clock)
    );

    always_ff @(posedge symbol_clock or negedge rst_n) begin
        if (!rst_n) begin
            cfg_symbol_nominal <= 24'h200000;
        end else if (write_symbol) begin
            cfg_symbol_nominal <= (cfg_symbol_nominal & ~byte_mask[23:0]) | (req_wdata[23:0] & byte_mask[23:0]);
        end
    end

    clock_gate u_gains_gate (
        .clk         (clk),
        .enable      (write_gains || core_going_down),
        .test_enable (scan_en),
        .gated_clk   (gains_clock)
    );

    always_ff @(posedge gains_clock or negedge rst_n) begin
        if (!rst_n) begin
            cfg_loop_gains <= 24'h706060;
        end else if (write_gains) begin
            cfg_loop_gains <= (cfg_loop_gains & ~byte_mask[23:0]) | (req_wdata[23:0] & byte_mask[23:0]);
        end
    end

    clock_gate u_timeout_gate (
        .clk         (clk),
        .enable      (write_timeout || core_going_down),
        .test_enable (scan_en),
        .gated_clk   (timeout_clock)
    );

    always_ff @(posedge timeout_clock or negedge rst_n) begin
        if (!rst_n) begin
            cfg_timeout <= 16'h0400;
        end else if (write_timeout) begin
            cfg_timeout <= (cfg_timeout & ~byte_mask[15:0]) | (req_wdata[15:0] & byte_mask[15:0]);
        end
    end

    // One gate serves the whole offset block, and the entry select holds the
    // other seven.
    clock_gate u_offset_gate (
        .clk         (clk),
        .enable      (write_offset_block || core_going_down),
        .test_enable (scan_en),
        .gated_clk   (offset_clock)
    );

    always_ff @(posedge offset_clock or negedge rst_n) begin
        if (!rst_n) begin
            index_offset <= '0;
        end else begin
            for (int a = 0; a < CONTEXT_COUNT; a++) begin
                if (write_offset_block && (req_addr[4:2] == 3'(a))) begin
                    index_offset[a] <= (index_offset[a] & ~byte_mask[15:0]) | (req_wdata[15:0] & byte_mask[15:0]);
                end
            end
        end
    end

    // Effective MOM_LOG2 is 1 to 8
    always_comb begin
        if (mom_log2_written == 4'd0) begin
            cfg_mom_log2 = 4'd1;
        end else if (mom_log2_written > 4'd8) begin
            cfg_mom_log2 = 4'd8;
        end else begin
            cfg_mom_log2 = mom_log2_written;
        end
    end

    assign cfg_index_offset = index_offset;
    assign cfg_active = ant_enable & ~dropped;

    // Dropped antennas, a drop wins over the host's readmit. Past eight
    // antennas the bits reach byte 1, and each byte readmits on its own strobe.
    localparam int ANTENNA_BYTES = (CONTEXT_COUNT + 7) / 8;

    assign readmit_write = write_dropped && (req_wstrb[ANTENNA_BYTES-1:0] != '0);
    assign readmit = req_wdata[CONTEXT_COUNT-1:0] & byte_mask[CONTEXT_COUNT-1:0];

    clock_gate u_dropped_gate (
        .clk         (clk),
        .enable      (readmit_write || (ev_drop != '0) || core_going_down),
        .test_enable (scan_en),
        .gated_clk   (dropped_clock)
    );

    always_ff @(posedge dropped_clock or negedge rst_n) begin
        if (!rst_n) begin
            dropped <= '0;
        end else if (readmit_write) begin
            dropped <= (dropped & ~readmit) | ev_drop;
        end else begin
            dropped <= dropped | ev_drop;
        end
    end

    // Saturating event counters, a clear wins over an increment
    clock_gate u_discard_gate (
        .clk         (clk),
        .enable      (clear_discard || ev_discard || core_going_down),
        .test_enable (scan_en),
        .gated_clk   (discard_clock)
    );

    always_ff @(posedge discard_clock or negedge rst_n) begin
        if (!rst_n) begin
            discard_count <= '0;
        end else if (clear_discard) begin
            discard_count <= '0;
        end else if (ev_discard && (discard_count != '1)) begin
            discard_count <= discard_count + 16'd1;
        end
    end

    clock_gate u_gap_gate (
        .clk         (clk),
        .enable      (clear_gap || ev_gap || core_going_down),
        .test_enable (scan_en),
        .gated_clk   (gap_clock)
    );

    always_ff @(posedge gap_clock or negedge rst_n) begin
        if (!rst_n) begin
            gap_count <= '0;
        end else if (clear_gap) begin
            gap_count <= '0;
        end else if (ev_gap && (gap_count != '1)) begin
            gap_count <= gap_count + 16'd1;
        end
    end

    clock_gate u_lost_gate (
        .clk         (clk),
        .enable      (clear_lost || ev_lost || core_going_down),
        .test_enable (scan_en),
        .gated_clk   (lost_clock)
    );

    always_ff @(posedge lost_clock or negedge rst_n) begin
        if (!rst_n) begin
            lost_count <= '0;
        end else if (clear_lost) begin
            lost_count <= '0;
        end else if (ev_lost && (lost_count != '1)) begin
            lost_count <= lost_count + 16'd1;
        end
    end

    clock_gate u_resync_gate (
        .clk         (clk),
        .enable      (clear_resync || ev_resync || core_going_down),
        .test_enable (scan_en),
        .gated_clk   (resync_clock)
    );

    always_ff @(posedge resync_clock or negedge rst_n) begin
        if (!rst_n) begin
            resync_count <= '0;
        end else if (clear_resync) begin
            resync_count <= '0;
        end else if (ev_resync && (resync_count != '1)) begin
            resync_count <= resync_count + 8'd1;
        end
    end

    clock_gate u_late_gate (
        .clk         (clk),
        .enable      (clear_late || ev_late || core_going_down),
        .test_enable (scan_en),
        .gated_clk   (late_clock)
    );

    always_ff @(posedge late_clock or negedge rst_n) begin
        if (!rst_n) begin
            late_count <= '0;
        end else if (clear_late) begin
            late_count <= '0;
        end else if (ev_late && (late_count != '1)) begin
            late_count <= late_count + 16'd1;
        end
    end

    // One gate for all overrun counters, each keeps its own clear and event
    clock_gate u_overrun_gate (
        .clk         (clk),
        .enable      ((clear_overrun != '0) || (ev_overrun != '0) || core_going_down),
        .test_enable (scan_en),
        .gated_clk   (overrun_clock)
    );

    always_ff @(posedge overrun_clock or negedge rst_n) begin
        if (!rst_n) begin
            overrun_count <= '0;
        end else begin
            for (int a = 0; a < CONTEXT_COUNT; a++) begin
                if (clear_overrun[a]) begin
                    overrun_count[a] <= '0;
                end else if (ev_overrun[a] && (overrun_count[a] != '1)) begin
                    overrun_count[a] <= overrun_count[a] + 8'd1;
                end
            end
        end
    end

    // Metal revision cells
    revision_cell #(.VALUE(METAL_STRAPS[0])) u_revision_bit_0 (
        .level (metal_revision[0])
    );

    revision_cell #(.VALUE(METAL_STRAPS[1])) u_revision_bit_1 (
        .level (metal_revision[1])
    );

    revision_cell #(.VALUE(METAL_STRAPS[2])) u_revision_bit_2 (
        .level (metal_revision[2])
    );

    revision_cell #(.VALUE(METAL_STRAPS[3])) u_revision_bit_3 (
        .level (metal_revision[3])
    );

    revision_cell #(.VALUE(METAL_STRAPS[4])) u_revision_bit_4 (
        .level (metal_revision[4])
    );

    revision_cell #(.VALUE(METAL_STRAPS[5])) u_revision_bit_5 (
        .level (metal_revision[5])
    );

    revision_cell #(.VALUE(METAL_STRAPS[6])) u_revision_bit_6 (
        .level (metal_revision[6])
    );

    revision_cell #(.VALUE(METAL_STRAPS[7])) u_revision_bit_7 (
        .level (metal_revision[7])
    );

    // Read multiplexer
    always_comb begin
        overrun_low = '0;
        overrun_high = '0;
        for (int a = 0; a < REGISTER_ANTENNAS; a++) begin
            if (a < 4) begin
                overrun_low[8*(a % 4) +: 8] = overrun_count[a];
            end else begin
                overrun_high[8*(a % 4) +: 8] = overrun_count[a];
            end
        end
    end

    always_comb begin
        read_data = '0;
        if (req_addr[11:5] == BLOCK_INDEX_OFFSET) begin
            for (int a = 0; a < CONTEXT_COUNT; a++) begin
                if (req_addr[4:2] == 3'(a)) begin
                    read_data[15:0] = index_offset[a];
                end
            end
        end else if (req_addr[11:5] == BLOCK_WEIGHT) begin
            for (int a = 0; a < REGISTER_ANTENNAS; a++) begin
                if (req_addr[4:2] == 3'(a)) begin
                    read_data[5:0] = sts_weights[6*a +: 6];
                end
            end
        end else begin
            case (req_addr)
                ADDR_ID: read_data = ID_VALUE;
                ADDR_CONTROL: begin
                    read_data[0] = cfg_run;
                    read_data[1] = cfg_weight_hold;
                    read_data[8 +: CONTEXT_COUNT] = ant_enable;
                end
                ADDR_SHIFTS: begin
                    read_data[3:0] = cfg_soft_shift;
                    read_data[9:8] = cfg_comb_shift;
                    read_data[19:16] = mom_log2_written;
                    read_data[27:24] = cfg_weight_shift;
                end
                ADDR_CARRIER_NOMINAL: read_data[23:0] = cfg_carrier_nominal;
                ADDR_SUBCARRIER_NOMINAL: read_data[23:0] = cfg_subcarrier_nominal;
                ADDR_SYMBOL_NOMINAL: read_data[23:0] = cfg_symbol_nominal;
                ADDR_LOOP_GAINS: read_data[23:0] = cfg_loop_gains;
                ADDR_TIMEOUT: read_data[15:0] = cfg_timeout;
                ADDR_STATUS: begin
                    read_data[0] = sts_locked;
                    read_data[8 +: CONTEXT_COUNT] = cfg_active;
                end
                ADDR_DROPPED: read_data[CONTEXT_COUNT-1:0] = dropped;
                ADDR_DISCARD_COUNT: read_data[15:0] = discard_count;
                ADDR_GAP_COUNT: read_data[15:0] = gap_count;
                ADDR_LOST_COUNT: read_data[15:0] = lost_count;
                ADDR_RESYNC_COUNT: read_data[7:0] = resync_count;
                ADDR_LATE_COUNT: read_data[15:0] = late_count;
                ADDR_OVERRUN_LOW: read_data = overrun_low;
                ADDR_OVERRUN_HIGH: read_data = overrun_high;
                ADDR_READ_INDEX: read_data[15:0] = sts_read_index;
                ADDR_OUT_LEVEL: read_data[9:0] = sts_out_level;
                ADDR_BIST_STATUS: begin
                    read_data[0] = sts_bist_done;
                    read_data[1] = sts_bist_fail;
                    read_data[16 +: CONTEXT_COUNT+2] = sts_bist_fail_map;
                end
                ADDR_REVISION: begin
                    read_data[7:0] = metal_revision;
                    read_data[15:8] = BASE_REVISION;
                end
                default: read_data = '0;
            endcase
        end
    end

    // Response, clocked while a request is pending. Without one the response
    // toggle already equals the request toggle.
    clock_gate u_response_gate (
        .clk         (clk),
        .enable      (response_pending || core_going_down),
        .test_enable (scan_en),
        .gated_clk   (response_clock)
    );

    always_ff @(posedge response_clock or negedge rst_n) begin
        if (!rst_n) begin
            rsp_toggle <= 1'b0;
            rsp_toggle_decode <= 1'b0;
            rsp_rdata <= '0;
        end else if (reg_going_down) begin
            rsp_toggle <= req_toggle;
            rsp_toggle_decode <= req_toggle;
        end else if (response_take) begin
            rsp_toggle <= req_toggle;
            rsp_toggle_decode <= req_toggle;
            rsp_rdata <= read_data;
        end
    end

    // The decode copy follows the response toggle.
    // The synchronized reset is unknown for its first edges in a four-state
    // start, so the check waits until it is known to be released.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
        end else if (rst_n) begin
            assert (rsp_toggle_decode == rsp_toggle)
                else $error("register_file: decode copy of the response toggle differs");
        end
    end

endmodule
