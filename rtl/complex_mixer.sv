// Carrier removal: rotates the sample by the table's cosine and sine. Each
// product is taken in two parts, the sample times the table value's signed
// top five bits and times its low five bits, and the eight parts are
// registered. The second cycle adds the parts of each output, then rounds and
// saturates the sums.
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

  logic signed [4:0]  cosine_high;
  logic signed [5:0]  cosine_low;
  logic signed [4:0]  sine_high;
  logic signed [5:0]  sine_low;
  logic signed [16:0] i_cosine_high;
  logic signed [16:0] i_cosine_low;
  logic signed [16:0] q_sine_high;
  logic signed [16:0] q_sine_low;
  logic signed [16:0] q_cosine_high;
  logic signed [16:0] q_cosine_low;
  logic signed [16:0] i_sine_high;
  logic signed [16:0] i_sine_low;
  logic signed [23:0] sum_i;
  logic signed [23:0] sum_q;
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

  // table value = high * 32 + low
  assign cosine_high = cosine[9:5];
  assign cosine_low = {1'b0, cosine[4:0]};
  assign sine_high = sine[9:5];
  assign sine_low = {1'b0, sine[4:0]};

  // partial products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      i_cosine_high <= '0;
      i_cosine_low <= '0;
      q_sine_high <= '0;
      q_sine_low <= '0;
      q_cosine_high <= '0;
      q_cosine_low <= '0;
      i_sine_high <= '0;
      i_sine_low <= '0;
    end else begin
      i_cosine_high <= sample_i * cosine_high;
      i_cosine_low <= sample_i * cosine_low;
      q_sine_high <= sample_q * sine_high;
      q_sine_low <= sample_q * sine_low;
      q_cosine_high <= sample_q * cosine_high;
      q_cosine_low <= sample_q * cosine_low;
      i_sine_high <= sample_i * sine_high;
      i_sine_low <= sample_i * sine_low;
    end
  end

  // sum, round by 2^9 and saturate
  assign sum_i = (24'(i_cosine_high) <<< 5) + (24'(q_sine_high) <<< 5) + 24'(i_cosine_low) + 24'(q_sine_low) + 24'sd256;
  assign sum_q = (24'(q_cosine_high) <<< 5) - (24'(i_sine_high) <<< 5) + 24'(q_cosine_low) - 24'(i_sine_low) + 24'sd256;
  assign rounded_i = 15'(sum_i >>> 9);
  assign rounded_q = 15'(sum_q >>> 9);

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
