// The whole block in its functional modes, for the flush proofs
module flush_harness (
    (* gclk *) input logic step,

    input  logic        core_rst_n,
    input  logic        reg_rst_n,

    input  logic        smp_valid,
    input  logic [3:0]  smp_slot,
    input  logic [11:0] smp_i,
    input  logic [11:0] smp_q,
    input  logic        sym_ready,

    input  logic        s_axi_awvalid,
    input  logic [11:0] s_axi_awaddr,
    input  logic        s_axi_wvalid,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    input  logic        s_axi_bready,
    input  logic        s_axi_arvalid,
    input  logic [11:0] s_axi_araddr,
    input  logic        s_axi_rready,

    input  logic [7:0]  scan_in,
    input  logic        bist_en
);

    logic core_clk;
    logic reg_clk;
    logic [1:0] phase = 2'd0;
    logic [4:0] power_on = 5'd0;
    logic started;

    // Clocks
    // Each rise of step moves the phase, so a core_clk period takes two and a
    // reg_clk period four, with their rising edges aligned as specified.
    always_ff @(posedge step) begin
        phase <= phase + 2'd1;
    end

    assign core_clk = phase[0];
    assign reg_clk = phase == 2'd1 || phase == 2'd2;

    // Power-on reset of both domains, four reg_clk cycles long
    always_ff @(posedge step) begin
        if (power_on != 5'd16) begin
            power_on <= power_on + 5'd1;
        end
    end

    assign started = power_on == 5'd16;

    always_comb begin
        if (!started) begin
            assume (!core_rst_n && !reg_rst_n);
        end
    end

    // Scan is off, as in the func and mbist modes. Every other input is free
    // at every step, which allows more than the interface does: any AXI
    // sequence, resets of any length after power-on and bist_en pulses of a
    // single cycle.
    mikulov_ssc u_block (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .smp_valid     (smp_valid),
        .smp_slot      (smp_slot),
        .smp_i         (smp_i),
        .smp_q         (smp_q),
        .sym_valid     (),
        .sym_ready     (sym_ready),
        .sym_data      (),
        .sym_index     (),
        .reg_clk       (reg_clk),
        .reg_rst_n     (reg_rst_n),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_bvalid  (),
        .s_axi_bready  (s_axi_bready),
        .s_axi_bresp   (),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_rvalid  (),
        .s_axi_rready  (s_axi_rready),
        .s_axi_rdata   (),
        .s_axi_rresp   (),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (scan_in),
        .scan_out      (),
        .bist_en       (bist_en),
        .bist_done     (),
        .bist_fail     ()
    );

    flush_check u_check (
        .clk          (core_clk),
        .started      (started),
        .rst_n        (u_block.core_reset_n),
        .flush        (u_block.u_output.flush),
        .sym_valid    (u_block.u_output.sym_valid),
        .valid_before (u_block.u_output.valid_before)
    );

endmodule
