// Weighted sum of the popped soft symbols for one read index.
// The heads are registered with the pop mask, then come the products with the
// first adder level, the rest of the adder tree, and rounding by COMB_SHIFT
// with saturation, so a result leaves four cycles after its pop.
// The input registers are clocked only on a combine and each later stage only
// when the stage before it holds a valid symbol. Stage data has no reset and
// is read only under its valid flag.
module combiner #(
    parameter int CONTEXT_COUNT = 8
) (
    input  logic                           clk,
    input  logic                           rst_n,
    input  logic                           scan_en,

    input  logic [1:0]                     cfg_comb_shift,
    input  logic                           flush,

    input  logic                           combine,
    input  logic [CONTEXT_COUNT-1:0]       combine_mask,
    input  logic [15:0]                    combine_index,
    input  logic [CONTEXT_COUNT-1:0][31:0] head_word,

    output logic                           result_valid,
    output logic [15:0]                    result_index,
    output logic [15:0]                    result_data
);

    localparam int PAIR_COUNT = (CONTEXT_COUNT + 1) / 2;
    localparam int SUM_BITS = 17 + $clog2(PAIR_COUNT);
    localparam logic signed [SUM_BITS:0] RESULT_MAX = 32767;
    localparam logic signed [SUM_BITS:0] RESULT_MIN = -32768;

    logic input_valid;
    logic [15:0] input_index;
    logic [CONTEXT_COUNT-1:0][5:0] weight;
    logic [CONTEXT_COUNT-1:0][9:0] symbol;

    logic product_valid;
    logic [15:0] product_index;
    logic signed [16:0] pair_sum [PAIR_COUNT];

    logic sum_valid;
    logic [15:0] sum_index;
    logic signed [SUM_BITS-1:0] sum;

    logic signed [16:0] product [CONTEXT_COUNT];
    logic signed [SUM_BITS-1:0] tree_sum;
    logic signed [SUM_BITS:0] biased;
    logic signed [SUM_BITS:0] shifted;
    logic [15:0] saturated;

    logic input_clock;
    logic product_clock;
    logic sum_clock;
    logic result_clock;

    // Input registers
    // The combine decision comes through the alignment's head compare, so this
    // enable arrives later in the cycle than any other gate enable here.
    clock_gate u_input_gate (
        .clk         (clk),
        .enable      (combine),
        .test_enable (scan_en),
        .gated_clk   (input_clock)
    );

    always_ff @(posedge input_clock) begin
        input_index <= combine_index;
        for (int a = 0; a < CONTEXT_COUNT; a++) begin
            weight[a] <= head_word[a][31:26] & {6{combine_mask[a]}};
            symbol[a] <= head_word[a][9:0] & {10{combine_mask[a]}};
        end
    end

    // Products and first adder level
    always_comb begin
        for (int a = 0; a < CONTEXT_COUNT; a++) begin
            product[a] = 17'($signed({1'b0, weight[a]}) * $signed(symbol[a]));
        end
    end

    clock_gate u_product_gate (
        .clk         (clk),
        .enable      (input_valid),
        .test_enable (scan_en),
        .gated_clk   (product_clock)
    );

    always_ff @(posedge product_clock) begin
        product_index <= input_index;
        for (int j = 0; j < PAIR_COUNT; j++) begin
            if (2 * j + 1 < CONTEXT_COUNT) begin
                pair_sum[j] <= product[2 * j] + product[2 * j + 1];
            end else begin
                pair_sum[j] <= product[2 * j];
            end
        end
    end

    // Adder tree
    always_comb begin
        tree_sum = '0;
        for (int j = 0; j < PAIR_COUNT; j++) begin
            tree_sum = tree_sum + SUM_BITS'(pair_sum[j]);
        end
    end

    clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (product_valid),
        .test_enable (scan_en),
        .gated_clk   (sum_clock)
    );

    always_ff @(posedge sum_clock) begin
        sum_index <= product_index;
        sum <= tree_sum;
    end

    // Rounding and saturation
    always_comb begin
        case (cfg_comb_shift)
            2'd1: biased = (SUM_BITS+1)'(sum) + (SUM_BITS+1)'(1);
            2'd2: biased = (SUM_BITS+1)'(sum) + (SUM_BITS+1)'(2);
            2'd3: biased = (SUM_BITS+1)'(sum) + (SUM_BITS+1)'(4);
            default: biased = (SUM_BITS+1)'(sum);
        endcase
        shifted = biased >>> cfg_comb_shift;
        if (shifted > RESULT_MAX) begin
            saturated = 16'h7FFF;
        end else if (shifted < RESULT_MIN) begin
            saturated = 16'h8000;
        end else begin
            saturated = shifted[15:0];
        end
    end

    clock_gate u_result_gate (
        .clk         (clk),
        .enable      (sum_valid),
        .test_enable (scan_en),
        .gated_clk   (result_clock)
    );

    always_ff @(posedge result_clock) begin
        result_index <= sum_index;
        result_data <= saturated;
    end

    // Valid pipeline
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
            product_valid <= 1'b0;
            sum_valid <= 1'b0;
            result_valid <= 1'b0;
        end else if (flush) begin
            input_valid <= 1'b0;
            product_valid <= 1'b0;
            sum_valid <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            input_valid <= combine;
            product_valid <= input_valid;
            sum_valid <= product_valid;
            result_valid <= sum_valid;
        end
    end

endmodule
