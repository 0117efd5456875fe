// Output register and three-word shifting skid buffer of release 1.5, the
// reference that the output ring is proved against
module reference_stage (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        flush,
    input  logic        read_capture,
    input  logic [31:0] arrival_word,
    input  logic        sym_ready,
    output logic        sym_valid,
    output logic [15:0] sym_data,
    output logic [15:0] sym_index,
    output logic [1:0]  skid_count,
    output logic        taken
);

    localparam int SKID_DEPTH = 3;

    logic [SKID_DEPTH-1:0][31:0] skid;
    logic take;
    logic skid_pop;
    logic skid_push;

    assign take = (sym_valid & sym_ready) | !sym_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            taken <= 1'b0;
        end else if (flush) begin
            taken <= 1'b0;
        end else begin
            taken <= sym_valid & sym_ready;
        end
    end
    assign skid_pop = take & (skid_count != 2'd0);
    assign skid_push = read_capture & !(take & (skid_count == 2'd0));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sym_valid <= 1'b0;
            skid_count <= 2'd0;
        end else if (flush) begin
            sym_valid <= 1'b0;
            skid_count <= 2'd0;
        end else begin
            if (skid_pop) begin
                sym_valid <= 1'b1;
            end else if (take) begin
                sym_valid <= read_capture;
            end
            skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sym_data <= 16'd0;
            sym_index <= 16'd0;
        end else if (!flush) begin
            if (skid_pop) begin
                sym_index <= skid[0][31:16];
                sym_data <= skid[0][15:0];
            end else if (take && read_capture) begin
                sym_index <= arrival_word[31:16];
                sym_data <= arrival_word[15:0];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < SKID_DEPTH; i++) begin
            if (skid_pop) begin
                if (skid_push && 2'(i) == skid_count - 2'd1) begin
                    skid[i] <= arrival_word;
                end else if (i + 1 < SKID_DEPTH) begin
                    skid[i] <= skid[i + 1];
                end
            end else if (skid_push && 2'(i) == skid_count) begin
                skid[i] <= arrival_word;
            end
        end
    end

endmodule
