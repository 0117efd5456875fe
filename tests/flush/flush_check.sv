// Flush properties of the output buffer
`ifndef FLUSH_SHORTEST
`define FLUSH_SHORTEST 2
`endif

module flush_check (
    input logic clk,
    input logic started,
    input logic rst_n,
    input logic flush,
    input logic sym_valid,
    input logic valid_before
);

    logic flush_before;
    logic [2:0] flush_length;
    logic record;

    // Flush cycles in a row, up to 7
    always_ff @(posedge clk) begin
        flush_before <= flush;
        if (!flush) begin
            flush_length <= 3'd0;
        end else if (flush_length != 3'd7) begin
            flush_length <= flush_length + 3'd1;
        end
    end

    // The taken record as the release RTL keeps it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record <= 1'b0;
        end else begin
            record <= sym_valid & !flush;
        end
    end

`ifdef CHECK_RECORD
    // Out of reset and outside a flush the record equals the release RTL's
    always_ff @(posedge clk) begin
        if (started) begin
            assert (!rst_n || flush || valid_before == record);
        end
    end
`else
    // Every flush that ends has lasted at least FLUSH_SHORTEST cycles
    always_ff @(posedge clk) begin
        if (started) begin
            assert (!(flush_before && !flush && flush_length < 3'(`FLUSH_SHORTEST)));
        end
    end
`endif

endmodule
