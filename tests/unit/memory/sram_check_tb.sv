// Drives one SRAM wrapper with legal and illegal access patterns
`timescale 1ns / 1ps

module sram_check_tb;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic scan_en = 1'b0;
    logic a_write = 1'b0;
    logic [7:0] a_address = 8'd0;
    logic [31:0] a_data = 32'd0;
    logic b_read = 1'b0;
    logic [7:0] b_address = 8'd0;
    logic bist_enable = 1'b0;
    logic bist_a_select = 1'b0;
    logic bist_b_select = 1'b0;
    logic bist_write = 1'b0;
    logic bist_read = 1'b0;
    logic [7:0] bist_address = 8'd0;
    logic bist_data = 1'b0;
    logic [31:0] a_read_data;
    logic [31:0] b_read_data;

    string test_name;

    sram_2p_256x32 dut (.*);

    always #3.571 clk = !clk;

    task automatic write_word(input logic [7:0] address, input logic [31:0] data);
        a_write = 1'b1;
        a_address = address;
        a_data = data;
        @(negedge clk);
        a_write = 1'b0;
    endtask

    task automatic read_word(input logic [7:0] address, input logic [31:0] data);
        b_read = 1'b1;
        b_address = address;
        @(negedge clk);
        b_read = 1'b0;
        repeat (2) @(negedge clk);
        if (b_read_data !== data) begin
            $display("BENCH FAIL read %0d gave %08h, wanted %08h", address, b_read_data, data);
            $finish;
        end
    endtask

    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "clean";
        end
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);

        // Legal: write, read one cycle later, BIST switch with quiet neighbours
        write_word(8'd7, 32'h1234_5678);
        read_word(8'd7, 32'h1234_5678);
        @(negedge clk);
        bist_enable = 1'b1;
        repeat (2) @(negedge clk);
        bist_a_select = 1'b1;
        bist_write = 1'b1;
        bist_address = 8'd9;
        bist_data = 1'b1;
        @(negedge clk);
        bist_a_select = 1'b0;
        bist_write = 1'b0;
        @(negedge clk);
        bist_enable = 1'b0;
        repeat (2) @(negedge clk);
        read_word(8'd9, 32'hFFFF_FFFF);

        if (test_name == "collision") begin
            a_write = 1'b1;
            a_address = 8'd20;
            b_read = 1'b1;
            b_address = 8'd20;
            @(negedge clk);
            a_write = 1'b0;
            b_read = 1'b0;
        end else if (test_name == "switch_before") begin
            b_read = 1'b1;
            b_address = 8'd3;
            @(negedge clk);
            b_read = 1'b0;
            bist_enable = 1'b1;
        end else if (test_name == "switch_after") begin
            bist_enable = 1'b1;
            bist_b_select = 1'b1;
            bist_read = 1'b1;
            @(negedge clk);
            bist_b_select = 1'b0;
        end
        repeat (4) @(negedge clk);
        $display("BENCH PASS");
        $finish;
    end

endmodule
