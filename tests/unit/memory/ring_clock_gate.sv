// Clock gate as a plain clock. Both stages only change their gated flops
// under the gate's enable, so an open gate changes nothing.
module clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);
    assign gated_clk = clk;
endmodule
