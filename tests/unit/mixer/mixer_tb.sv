// Unit bench of the complex mixer against the full products, rounded and
// saturated two cycles after its inputs. Every pairing of a sample with a
// table value is swept exhaustively, with the other two inputs random, and
// then every input is random with the range ends mixed in.
module mixer_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic signed [11:0] sample_i = '0;
  logic signed [11:0] sample_q = '0;
  logic signed [9:0]  cosine = '0;
  logic signed [9:0]  sine = '0;
  logic signed [11:0] mixed_i;
  logic signed [11:0] mixed_q;

  complex_mixer dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .sample_i (sample_i),
    .sample_q (sample_q),
    .cosine   (cosine),
    .sine     (sine),
    .mixed_i  (mixed_i),
    .mixed_q  (mixed_q)
  );

  always #5 clk = !clk;

  function automatic logic signed [11:0] expected(input logic signed [21:0] first, input logic signed [21:0] second,
                                                  input logic subtract);
    logic signed [23:0] sum;
    logic signed [14:0] rounded;
    sum = subtract ? 24'(first) - 24'(second) + 24'sd256 : 24'(first) + 24'(second) + 24'sd256;
    rounded = 15'(sum >>> 9);
    if (rounded > 15'sd2047) begin
      return 12'sd2047;
    end
    if (rounded < -15'sd2048) begin
      return -12'sd2048;
    end
    return rounded[11:0];
  endfunction

  // expected outputs of the last input set, which reach the outputs at the
  // edge that takes the next set
  logic signed [11:0] expected_i;
  logic signed [11:0] expected_q;
  logic filled = 1'b0;
  int checked = 0;
  int failed = 0;

  task automatic apply(input logic signed [11:0] next_i, input logic signed [11:0] next_q,
                       input logic signed [9:0] next_cosine, input logic signed [9:0] next_sine);
    sample_i = next_i;
    sample_q = next_q;
    cosine = next_cosine;
    sine = next_sine;
    @(posedge clk);
    #1;
    if (filled) begin
      checked++;
      if (mixed_i !== expected_i || mixed_q !== expected_q) begin
        failed++;
        if (failed <= 10) begin
          $display("FAIL mixed (%0d, %0d), expected (%0d, %0d)", mixed_i, mixed_q, expected_i, expected_q);
        end
      end
    end
    expected_i = expected(next_i * next_cosine, next_q * next_sine, 1'b0);
    expected_q = expected(next_q * next_cosine, next_i * next_sine, 1'b1);
    filled = 1'b1;
  endtask

  function automatic logic signed [11:0] random_sample();
    case ($urandom_range(7))
      0: return 12'sh800;
      1: return 12'sh7FF;
      default: return 12'($urandom);
    endcase
  endfunction

  function automatic logic signed [9:0] random_table();
    case ($urandom_range(7))
      0: return 10'sh200;
      1: return 10'sh1FF;
      2: return 10'sh201;
      default: return 10'($urandom);
    endcase
  endfunction

  initial begin
    int count;
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // reset holds every output at zero
    repeat (2) @(posedge clk);
    #1;
    checked++;
    if (mixed_i !== 12'sd0 || mixed_q !== 12'sd0) begin
      failed++;
      $display("FAIL reset: mixed (%0d, %0d)", mixed_i, mixed_q);
    end
    rst_n = 1'b1;

    // each sample against each table value
    for (int pairing = 0; pairing < 4; pairing++) begin
      for (int sample = -2048; sample < 2048; sample++) begin
        for (int value = -512; value < 512; value++) begin
          case (pairing)
            0: apply(12'(sample), random_sample(), 10'(value), random_table());
            1: apply(random_sample(), 12'(sample), random_table(), 10'(value));
            2: apply(random_sample(), 12'(sample), 10'(value), random_table());
            default: apply(12'(sample), random_sample(), random_table(), 10'(value));
          endcase
        end
      end
    end

    count = 0;
    while (count < 200000) begin
      apply(random_sample(), random_sample(), random_table(), random_table());
      count++;
    end
    apply('0, '0, '0, '0);
    apply('0, '0, '0, '0);

    $display("mixer_tb: %0d passed, %0d failed", checked - failed, failed);
    $finish;
  end

endmodule
