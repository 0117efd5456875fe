// The raw reset passes a four-stage chain, so the domain enters and leaves
// reset on its own clock edge. going_down rises two edges ahead of the domain
// reset and falls when the domain reset is released. With test_mode high the
// port drives the domain reset directly.
module reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    input  logic test_mode,
    output logic rst_n,
    output logic going_down
);

    logic stage1;
    logic stage2;
    logic stage3;
    logic stage4;

    // Synchronizer chain
    always_ff @(posedge clk) begin
        stage1 <= rst_in_n;
        stage2 <= stage1;
        stage3 <= stage2;
        stage4 <= stage3;
    end

    // stage3 keeps the flag up through a reset pulse of a single cycle
    assign rst_n = test_mode ? rst_in_n : stage4;
    assign going_down = test_mode ? !rst_in_n : !(stage2 && stage3 && stage4);

endmodule
