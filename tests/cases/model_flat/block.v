// Head of a routed netlist, cut to four ports
module mikulov_ssc (core_clk,
    smp_valid,
    smp_i,
    sym_data);
 input core_clk;
 input smp_valid;
 input [11:0] smp_i;
 output [15:0] sym_data;

 wire _0001_;

 sg13g2_buf_1 input1 (.A(smp_valid),
    .X(_0001_));
endmodule
