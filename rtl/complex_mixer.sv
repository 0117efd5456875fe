// Carrier removal: rotates the sample by the table's cosine and sine. The four
// products are registered first, then the rounded and saturated sums.
module complex_mixer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [11:0] sample_i,
  input  logic signed [11:0] sample_q,
  input  logic signed [9:0]  cosine,
  input  logic signed [9:0]  sine,
  output logic signed [11:0] mixed_i,
  output logic signed [11:0] mixed_q
);

  logic signed [21:0] i_cosine;
  logic signed [21:0] q_sine;
  logic signed [21:0] q_cosine;
  logic signed [21:0] i_sine;
  logic signed [14:0] rounded_i;
  logic signed [14:0] rounded_q;

  function automatic logic signed [11:0] saturate12(input logic signed [14:0] value);
    if (value > 15'sd2047) begin
      return 12'sd2047;
    end
    if (value < -15'sd2048) begin
      return -12'sd2048;
    end
    return value[11:0];
  endfunction

  // products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      i_cosine <= '0;
      q_sine <= '0;
      q_cosine <= '0;
      i_sine <= '0;
    end else begin
      i_cosine <= sample_i * cosine;
      q_sine <= sample_q * sine;
      q_cosine <= sample_q * cosine;
      i_sine <= sample_i * sine;
    end
  end

  // round by 2^9 and saturate
  assign rounded_i = 15'((24'(i_cosine) + 24'(q_sine) + 24'sd256) >>> 9);
  assign rounded_q = 15'((24'(q_cosine) - 24'(i_sine) + 24'sd256) >>> 9);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mixed_i <= '0;
      mixed_q <= '0;
    end else begin
      mixed_i <= saturate12(rounded_i);
      mixed_q <= saturate12(rounded_q);
    end
  end

endmodule
