// Two-port 256x32 SRAM with its read-data capture and access checks.
// Port A writes and port B reads in normal operation, and the BIST collar
// drives the macro's own BIST pins. Both DOUT buses are captured in flops
// next to the macro, because read data arrives late in the cycle.
// Each byte lane of a capture group sits behind its own clock gate, opened
// by a small flag flop only in the cycle after a read was issued on that
// port, because the captured data is never looked at in any other cycle.
// A port gate on the same flag feeds the four lane gates, so that the clock
// branch along the macro's edge is quiet between reads.
module sram_2p_256x32 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        a_write,
    input  logic [7:0]  a_address,
    input  logic [31:0] a_data,

    input  logic        b_read,
    input  logic [7:0]  b_address,

    input  logic        bist_enable,
    input  logic        bist_a_select,
    input  logic        bist_b_select,
    input  logic        bist_write,
    input  logic        bist_read,
    input  logic [7:0]  bist_address,
    input  logic        bist_data,

    output logic [31:0] a_read_data,
    output logic [31:0] b_read_data
);

    logic [31:0] a_dout;
    logic [31:0] b_dout;
    logic a_read_issued;
    logic b_read_issued;

    // Delay settings must be tied high, and port B never writes
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (a_write),
        .A_WEN       (a_write),
        .A_REN       (1'b0),
        .A_ADDR      (a_address),
        .A_DIN       (a_data),
        .A_DLY       (1'b1),
        .A_DOUT      (a_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_enable),
        .A_BIST_MEN  (bist_a_select),
        .A_BIST_WEN  (bist_write),
        .A_BIST_REN  (bist_read),
        .A_BIST_ADDR (bist_address),
        .A_BIST_DIN  ({32{bist_data}}),
        .A_BIST_BM   ({32{1'b1}}),
        .B_CLK       (clk),
        .B_MEN       (b_read),
        .B_WEN       (1'b0),
        .B_REN       (b_read),
        .B_ADDR      (b_address),
        .B_DIN       ({32{1'b0}}),
        .B_DLY       (1'b1),
        .B_DOUT      (b_dout),
        .B_BM        ({32{1'b0}}),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (bist_enable),
        .B_BIST_MEN  (bist_b_select),
        .B_BIST_WEN  (bist_write),
        .B_BIST_REN  (bist_read),
        .B_BIST_ADDR (bist_address),
        .B_BIST_DIN  ({32{bist_data}}),
        .B_BIST_BM   ({32{1'b1}})
    );

    // Reads issued. Port A reads only under BIST.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_read_issued <= 1'b0;
            b_read_issued <= 1'b0;
        end else begin
            a_read_issued <= bist_enable & bist_a_select & bist_read;
            b_read_issued <= bist_enable ? (bist_b_select & bist_read) : b_read;
        end
    end

    // Port gates
    logic a_port_clock;
    logic b_port_clock;

    clock_gate u_a_port_gate (
        .clk         (clk),
        .enable      (a_read_issued),
        .test_enable (scan_en),
        .gated_clk   (a_port_clock)
    );

    clock_gate u_b_port_gate (
        .clk         (clk),
        .enable      (b_read_issued),
        .test_enable (scan_en),
        .gated_clk   (b_port_clock)
    );

    // DOUT capture, behind one clock gate a byte lane. The flops stand
    // under their DOUT pins along the macro's edge, so a lane's gate keeps its
    // clock wires short.
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        logic a_capture_clock;
        logic b_capture_clock;
        logic [7:0] a_lane_data;
        logic [7:0] b_lane_data;

        clock_gate u_a_capture_gate (
            .clk         (a_port_clock),
            .enable      (a_read_issued),
            .test_enable (scan_en),
            .gated_clk   (a_capture_clock)
        );

        clock_gate u_b_capture_gate (
            .clk         (b_port_clock),
            .enable      (b_read_issued),
            .test_enable (scan_en),
            .gated_clk   (b_capture_clock)
        );

        always_ff @(posedge a_capture_clock) begin
            a_lane_data <= a_dout[lane * 8 +: 8];
        end

        always_ff @(posedge b_capture_clock) begin
            b_lane_data <= b_dout[lane * 8 +: 8];
        end

        assign a_read_data[lane * 8 +: 8] = a_lane_data;
        assign b_read_data[lane * 8 +: 8] = b_lane_data;
    end

    // Access checks
    logic effective_a_write;
    logic effective_b_read;
    logic [7:0] effective_a_address;
    logic [7:0] effective_b_address;
    logic any_port_enabled;

    assign effective_a_write = bist_enable ? (bist_a_select & bist_write) : a_write;
    assign effective_b_read = bist_enable ? (bist_b_select & bist_read) : b_read;
    assign effective_a_address = bist_enable ? bist_address : a_address;
    assign effective_b_address = bist_enable ? bist_address : b_address;
    assign any_port_enabled = a_write | b_read | bist_a_select | bist_b_select;

    // The macro has no collision handling between its ports, and it forbids
    // any access in the cycle before and after BIST_EN changes.
    // The synchronized reset is unknown for its first edges in a four-state
    // start, so the checks wait until it is known to be released.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
        end else if (rst_n) begin
            assert (!(effective_a_write && effective_b_read && (effective_a_address == effective_b_address)))
                else $error("sram_2p_256x32: port A write and port B read of address %0d in one cycle", effective_a_address);
            assert (!$changed(bist_enable) || (!any_port_enabled && !$past(any_port_enabled)))
                else $error("sram_2p_256x32: port enabled next to a BIST_EN change");
        end
    end

endmodule
