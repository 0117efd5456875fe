// Carrier sine and cosine of the phase's top eight bits, folded onto one
// quadrant table and registered.
module sincos_table (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [7:0]        phase,
  output logic signed [9:0] sine,
  output logic signed [9:0] cosine
);

  logic [5:0] offset;
  logic [6:0] mirrored;
  logic [6:0] sine_address;
  logic [6:0] cosine_address;
  logic [8:0] sine_magnitude;
  logic [8:0] cosine_magnitude;
  logic       sine_negative;
  logic       cosine_negative;
  logic signed [9:0] sine_value;
  logic signed [9:0] cosine_value;

  // quadrant fold
  assign offset = phase[5:0];
  assign mirrored = 7'd64 - {1'b0, offset};
  assign sine_address = phase[6] ? mirrored : {1'b0, offset};
  assign cosine_address = phase[6] ? {1'b0, offset} : mirrored;
  assign sine_negative = phase[7];
  assign cosine_negative = phase[7] ^ phase[6];

  sine_rom u_sine_rom (
    .address (sine_address),
    .value   (sine_magnitude)
  );

  sine_rom u_cosine_rom (
    .address (cosine_address),
    .value   (cosine_magnitude)
  );

  // sign
  assign sine_value = sine_negative ? -$signed({1'b0, sine_magnitude}) : $signed({1'b0, sine_magnitude});
  assign cosine_value = cosine_negative ? -$signed({1'b0, cosine_magnitude}) : $signed({1'b0, cosine_magnitude});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sine <= '0;
      cosine <= '0;
    end else begin
      sine <= sine_value;
      cosine <= cosine_value;
    end
  end

endmodule
