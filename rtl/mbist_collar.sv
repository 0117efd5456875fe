// BIST pin registers and read compare for one SRAM macro.
// The controller's broadcast is registered next to the macro, so each BIST
// pin group hangs on one local flop. A read is compared when its data leaves
// the wrapper's capture flops, and a mismatch sets a sticky fail bit.
// Every flop of the collar is clocked through one gate, open while BIST mode
// is on and for three cycles after it ends, which is how long the pins and
// the compare pipeline take to settle once the broadcast stops changing.
module mbist_collar (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        bist_mode,
    input  logic        bist_access,
    input  logic        bist_write,
    input  logic        bist_port,
    input  logic        bist_select,
    input  logic [7:0]  bist_address,
    input  logic        bist_data,
    input  logic        bist_clear,

    output logic        sram_bist_enable,
    output logic        sram_bist_a_select,
    output logic        sram_bist_b_select,
    output logic        sram_bist_write,
    output logic        sram_bist_read,
    output logic [7:0]  sram_bist_address,
    output logic        sram_bist_data,

    input  logic [31:0] a_read_data,
    input  logic [31:0] b_read_data,

    output logic        fail
);

    logic check_issue;
    logic check_return;
    logic check_capture;
    logic expected_return;
    logic expected_capture;
    logic port_return;
    logic port_capture;
    logic a_all_ones;
    logic a_any_one;
    logic b_all_ones;
    logic b_any_one;
    logic a_mismatch;
    logic b_mismatch;
    logic mismatch;
    logic [1:0] mode_delayed;
    logic active;
    logic collar_clock;

    // Collar clock gate
    assign active = bist_mode | sram_bist_enable | (|mode_delayed);

    clock_gate u_collar_gate (
        .clk         (clk),
        .enable      (active),
        .test_enable (scan_en),
        .gated_clk   (collar_clock)
    );

    always_ff @(posedge collar_clock or negedge rst_n) begin
        if (!rst_n) begin
            mode_delayed <= 2'd0;
        end else begin
            mode_delayed <= {mode_delayed[0], sram_bist_enable};
        end
    end

    // Pin registers
    always_ff @(posedge collar_clock or negedge rst_n) begin
        if (!rst_n) begin
            sram_bist_enable <= 1'b0;
            sram_bist_a_select <= 1'b0;
            sram_bist_b_select <= 1'b0;
            sram_bist_write <= 1'b0;
            sram_bist_read <= 1'b0;
            sram_bist_address <= 8'd0;
            sram_bist_data <= 1'b0;
        end else begin
            sram_bist_enable <= bist_mode;
            sram_bist_a_select <= bist_access & bist_select & !bist_port;
            sram_bist_b_select <= bist_access & bist_select & bist_port;
            sram_bist_write <= bist_write;
            sram_bist_read <= !bist_write;
            sram_bist_address <= bist_address;
            sram_bist_data <= bist_data;
        end
    end

    assign check_issue = sram_bist_read & (sram_bist_a_select | sram_bist_b_select);

    // Compare pipeline
    always_ff @(posedge collar_clock or negedge rst_n) begin
        if (!rst_n) begin
            check_return <= 1'b0;
            check_capture <= 1'b0;
            expected_return <= 1'b0;
            expected_capture <= 1'b0;
            port_return <= 1'b0;
            port_capture <= 1'b0;
        end else begin
            check_return <= check_issue;
            check_capture <= check_return;
            expected_return <= sram_bist_data;
            expected_capture <= expected_return;
            port_return <= sram_bist_b_select;
            port_capture <= port_return;
        end
    end

    // Each port's word is reduced on its own and the port picks the result,
    // so that port_capture drives one select in place of 32 spread along
    // the macro's edge
    assign a_all_ones = &a_read_data;
    assign a_any_one = |a_read_data;
    assign b_all_ones = &b_read_data;
    assign b_any_one = |b_read_data;
    assign a_mismatch = expected_capture ? !a_all_ones : a_any_one;
    assign b_mismatch = expected_capture ? !b_all_ones : b_any_one;
    assign mismatch = port_capture ? b_mismatch : a_mismatch;

    // Sticky fail
    always_ff @(posedge collar_clock or negedge rst_n) begin
        if (!rst_n) begin
            fail <= 1'b0;
        end else if (bist_clear) begin
            fail <= 1'b0;
        end else if (check_capture && mismatch) begin
            fail <= 1'b1;
        end
    end

endmodule
