// BIST pin registers and read compare for one SRAM macro.
// The controller's broadcast is registered next to the macro, so each BIST
// pin group hangs on one local flop. A read is compared when its data leaves
// the wrapper's capture flops, and a mismatch sets a sticky fail bit.
// Every flop of the collar is clocked through one gate, open while BIST mode
// is on and for four cycles after it ends, which is how long the pins and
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
    logic [3:0] lane_all_ones;
    logic [3:0] lane_any_one;
    logic check_compare;
    logic expected_compare;
    logic mismatch;
    logic [2:0] mode_delayed;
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
            mode_delayed <= 3'd0;
        end else begin
            mode_delayed <= {mode_delayed[1:0], sram_bist_enable};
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

    // Each byte lane of the port read is reduced in its own register, next
    // to the lane's capture flops along the macro's edge, and the lanes'
    // results are compared a cycle later
    always_ff @(posedge collar_clock or negedge rst_n) begin
        if (!rst_n) begin
            lane_all_ones <= 4'd0;
            lane_any_one <= 4'd0;
            check_compare <= 1'b0;
            expected_compare <= 1'b0;
        end else begin
            for (int lane = 0; lane < 4; lane++) begin
                lane_all_ones[lane] <= port_capture ? &b_read_data[lane * 8 +: 8] : &a_read_data[lane * 8 +: 8];
                lane_any_one[lane] <= port_capture ? |b_read_data[lane * 8 +: 8] : |a_read_data[lane * 8 +: 8];
            end
            check_compare <= check_capture;
            expected_compare <= expected_capture;
        end
    end

    assign mismatch = expected_compare ? !(&lane_all_ones) : (|lane_any_one);

    // Sticky fail
    always_ff @(posedge collar_clock or negedge rst_n) begin
        if (!rst_n) begin
            fail <= 1'b0;
        end else if (bist_clear) begin
            fail <= 1'b0;
        end else if (check_compare && mismatch) begin
            fail <= 1'b1;
        end
    end

    // The gate must not close on a read still in the compare pipeline
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
        end else if (rst_n) begin
            assert (active || !(check_return || check_capture || check_compare))
                else $error("mbist_collar: clock gate closed with a read in the compare pipeline");
        end
    end

endmodule
