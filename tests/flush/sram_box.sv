// The SRAM wrapper left empty, so its read data is free in the proofs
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
endmodule
