// Gate openings and field changes behind the clock gates, bound into every
// tracking_pipeline and sram_2p_256x32 of a bench. Each counter prints one
// line at the end of the run, for scripts/gate_activity.py.

// Cycles out of reset in which a gate's enable is high
module gate_open_counter (
  input logic clk,
  input logic rst_n,
  input logic enable
);
  longint cycles = 0;
  longint opens = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      cycles <= cycles + 1;
      if (enable) opens <= opens + 1;
    end
  end

  final $display("gate_activity gate %m %0d %0d", opens, cycles);
endmodule

// Clock edges out of reset at which a register took a new value
module field_change_counter #(
  parameter int WIDTH = 16
) (
  input logic             clk,
  input logic             rst_n,
  input logic [WIDTH-1:0] value
);
  longint changes = 0;
  logic [WIDTH-1:0] last = '0;

  always @(posedge clk) begin
    last <= value;
    if (rst_n && value != last) changes <= changes + 1;
  end

  final $display("gate_activity field %m %0d", changes);
endmodule

module pipeline_gate_activity (
  input logic        clk,
  input logic        rst_n,
  input logic        s2_held_load, s3_held_load, s4_held_load, s5_held_load, s6_held_load, s7_held_load,
  input logic [15:0] s2_gap_count, s3_gap_count, s4_gap_count, s5_gap_count, s6_gap_count, s7_gap_count,
  input logic [15:0] s2_symbol_count, s3_symbol_count, s4_symbol_count, s5_symbol_count, s6_symbol_count,
  input logic [15:0] s7_symbol_count,
  input logic [7:0]  s2_window_count, s3_window_count, s4_window_count, s5_window_count, s6_window_count,
  input logic [7:0]  s7_window_count,
  input logic [3:0]  s2_mom_log2, s3_mom_log2, s4_mom_log2, s5_mom_log2, s6_mom_log2,
  input logic [3:0]  s2_soft_shift, s3_soft_shift, s4_soft_shift, s5_soft_shift
);
  gate_open_counter s2 (.clk, .rst_n, .enable(s2_held_load));
  gate_open_counter s3 (.clk, .rst_n, .enable(s3_held_load));
  gate_open_counter s4 (.clk, .rst_n, .enable(s4_held_load));
  gate_open_counter s5 (.clk, .rst_n, .enable(s5_held_load));
  gate_open_counter s6 (.clk, .rst_n, .enable(s6_held_load));
  gate_open_counter s7 (.clk, .rst_n, .enable(s7_held_load));

  field_change_counter #(16) s2_gap (.clk, .rst_n, .value(s2_gap_count));
  field_change_counter #(16) s3_gap (.clk, .rst_n, .value(s3_gap_count));
  field_change_counter #(16) s4_gap (.clk, .rst_n, .value(s4_gap_count));
  field_change_counter #(16) s5_gap (.clk, .rst_n, .value(s5_gap_count));
  field_change_counter #(16) s6_gap (.clk, .rst_n, .value(s6_gap_count));
  field_change_counter #(16) s7_gap (.clk, .rst_n, .value(s7_gap_count));

  field_change_counter #(16) s2_symbol (.clk, .rst_n, .value(s2_symbol_count));
  field_change_counter #(16) s3_symbol (.clk, .rst_n, .value(s3_symbol_count));
  field_change_counter #(16) s4_symbol (.clk, .rst_n, .value(s4_symbol_count));
  field_change_counter #(16) s5_symbol (.clk, .rst_n, .value(s5_symbol_count));
  field_change_counter #(16) s6_symbol (.clk, .rst_n, .value(s6_symbol_count));
  field_change_counter #(16) s7_symbol (.clk, .rst_n, .value(s7_symbol_count));

  field_change_counter #(8) s2_window (.clk, .rst_n, .value(s2_window_count));
  field_change_counter #(8) s3_window (.clk, .rst_n, .value(s3_window_count));
  field_change_counter #(8) s4_window (.clk, .rst_n, .value(s4_window_count));
  field_change_counter #(8) s5_window (.clk, .rst_n, .value(s5_window_count));
  field_change_counter #(8) s6_window (.clk, .rst_n, .value(s6_window_count));
  field_change_counter #(8) s7_window (.clk, .rst_n, .value(s7_window_count));

  field_change_counter #(4) s2_mom (.clk, .rst_n, .value(s2_mom_log2));
  field_change_counter #(4) s3_mom (.clk, .rst_n, .value(s3_mom_log2));
  field_change_counter #(4) s4_mom (.clk, .rst_n, .value(s4_mom_log2));
  field_change_counter #(4) s5_mom (.clk, .rst_n, .value(s5_mom_log2));
  field_change_counter #(4) s6_mom (.clk, .rst_n, .value(s6_mom_log2));

  field_change_counter #(4) s2_soft (.clk, .rst_n, .value(s2_soft_shift));
  field_change_counter #(4) s3_soft (.clk, .rst_n, .value(s3_soft_shift));
  field_change_counter #(4) s4_soft (.clk, .rst_n, .value(s4_soft_shift));
  field_change_counter #(4) s5_soft (.clk, .rst_n, .value(s5_soft_shift));
endmodule

module sram_gate_activity (
  input logic clk,
  input logic rst_n,
  input logic a_read_issued,
  input logic b_read_issued
);
  gate_open_counter port_a (.clk, .rst_n, .enable(a_read_issued));
  gate_open_counter port_b (.clk, .rst_n, .enable(b_read_issued));
endmodule

bind tracking_pipeline pipeline_gate_activity u_gate_activity (.*);
bind sram_2p_256x32 sram_gate_activity u_gate_activity (.*);
