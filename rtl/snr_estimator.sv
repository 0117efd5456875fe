// Turns each antenna's moment snapshot into a combining weight. The pointer
// scans the antennas one per cycle, and when an antenna's moment toggle differs
// from its seen bit the snapshot is taken. The weight
// min(63, (mean << WEIGHT_SHIFT) / variance) is worked out by a restoring
// division and written at the end of the twelfth cycle.
// The moments are clocked only when an update starts, the square's partial
// products in phase 1 and the divider in phases 2 to 9. Pointer, seen bits and
// phase run on the free clock.
module snr_estimator #(
  parameter int CONTEXT_COUNT = 8,
  localparam int ANTENNA_BITS = $clog2(CONTEXT_COUNT)
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     sweep,
  input  logic [ANTENNA_BITS-1:0]  sweep_antenna,

  // configuration
  input  logic [3:0]               cfg_mom_log2,
  input  logic [3:0]               cfg_weight_shift,
  input  logic                     cfg_weight_hold,

  // context read
  input  logic [CONTEXT_COUNT-1:0] moment_toggle,
  output logic [ANTENNA_BITS-1:0]  read_antenna,
  input  logic [17:0]              snapshot_sum_abs,
  input  logic [26:0]              snapshot_sum_sq,

  // context write
  output logic                     weight_write,
  output logic [ANTENNA_BITS-1:0]  weight_antenna,
  output logic [5:0]               weight_value
);

  localparam logic [ANTENNA_BITS-1:0] LAST_ANTENNA = ANTENNA_BITS'(CONTEXT_COUNT - 1);
  localparam logic [3:0] WRITE_PHASE = 4'd11;
  localparam logic [5:0] INITIAL_WEIGHT = 6'd16;

  logic [ANTENNA_BITS-1:0]  pointer;
  logic [CONTEXT_COUNT-1:0] seen;
  logic [3:0]               phase;
  logic                     idle;
  logic                     start;
  logic [ANTENNA_BITS-1:0]  next_pointer;

  assign idle = phase == 4'd0;
  assign start = !sweep & idle & (moment_toggle[pointer] != seen[pointer]);
  assign next_pointer = (pointer == LAST_ANTENNA) ? '0 : pointer + 1'b1;
  assign read_antenna = pointer;

  // The sweep leaves the pointer at antenna 1, so the first comparison, in the
  // cycle in which the counter locks, is of antenna 1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
      seen <= '0;
      phase <= '0;
    end else if (sweep) begin
      pointer <= ANTENNA_BITS'(1);
      seen <= moment_toggle;
      phase <= '0;
    end else if (start) begin
      seen[pointer] <= !seen[pointer];
      phase <= 4'd1;
    end else if (idle) begin
      pointer <= next_pointer;
    end else if (phase == WRITE_PHASE) begin
      pointer <= next_pointer;
      phase <= '0;
    end else begin
      phase <= phase + 4'd1;
    end
  end

  // moments and division
  logic [16:0] mean;
  logic [25:0] mean_of_squares;
  logic [5:0]  mean_high;
  logic [6:0]  mean_low;
  logic [25:0] square_outer;
  logic [12:0] square_cross;
  logic        mean_large;
  logic [26:0] difference;
  logic [25:0] variance;
  logic [31:0] remainder;
  logic [31:0] divisor;
  logic [32:0] trial;
  logic        saturated;
  logic [5:0]  quotient;
  logic [3:0]  weight_shift;

  // The square of mean[12:0] is taken in phase 1 as three partial products of
  // its high and low parts, and their sum is formed in phase 2 within the
  // variance's subtraction. The high and low squares do not overlap, so they
  // share one word.
  assign mean_high = mean[12:7];
  assign mean_low = mean[6:0];
  assign difference = {1'b0, mean_of_squares} - {1'b0, square_outer} - (27'(square_cross) << 8);
  assign variance = (mean_large | difference[26] | (difference == 27'd0)) ? 26'd1 : difference[25:0];
  assign trial = {1'b0, remainder} - {1'b0, divisor};

  logic        moment_clock;
  logic        square_clock;
  logic        divider_clock;

  // Only the moments taken in the start cycle are ever used, so they are
  // clocked on start alone and hold through the idle scan.
  clock_gate u_moment_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (moment_clock)
  );

  always_ff @(posedge moment_clock or negedge rst_n) begin
    if (!rst_n) begin
      mean <= '0;
      mean_of_squares <= '0;
      weight_shift <= '0;
    end else begin
      mean <= 17'(snapshot_sum_abs >> cfg_mom_log2);
      mean_of_squares <= 26'(snapshot_sum_sq >> cfg_mom_log2);
      weight_shift <= cfg_weight_shift;
    end
  end

  clock_gate u_square_gate (
    .clk         (clk),
    .enable      (phase == 4'd1),
    .test_enable (scan_en),
    .gated_clk   (square_clock)
  );

  always_ff @(posedge square_clock or negedge rst_n) begin
    if (!rst_n) begin
      square_outer <= '0;
      square_cross <= '0;
      mean_large <= 1'b0;
    end else begin
      square_outer <= {12'(mean_high) * 12'(mean_high), 14'(mean_low) * 14'(mean_low)};
      square_cross <= 13'(mean_high) * 13'(mean_low);
      mean_large <= mean[16:13] != 4'd0;
    end
  end

  // The partial products must sum to the square that the variance needs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else if (phase == 4'd2) begin
      assert (26'(square_outer + (26'(square_cross) << 8)) == 26'(mean[12:0]) * 26'(mean[12:0]))
        else $error("snr_estimator: partial products %07h and %04h are not the square of %04h", square_outer,
                    square_cross, mean[12:0]);
    end
  end

  clock_gate u_divider_gate (
    .clk         (clk),
    .enable      ((phase >= 4'd2) && (phase <= 4'd9)),
    .test_enable (scan_en),
    .gated_clk   (divider_clock)
  );

  always_ff @(posedge divider_clock or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      divisor <= '0;
      saturated <= 1'b0;
      quotient <= '0;
    end else begin
      case (phase)
        4'd2: begin
          remainder <= 32'(mean) << weight_shift;
          divisor <= {variance, 6'd0};
        end
        4'd3: begin
          saturated <= !trial[32];
          divisor <= divisor >> 1;
        end
        // phases 4 to 9, the gate is closed in all others
        default: begin
          if (!trial[32]) begin
            remainder <= trial[31:0];
          end
          quotient <= {quotient[4:0], !trial[32]};
          divisor <= divisor >> 1;
        end
      endcase
    end
  end

  // write port, also the sweep's. While the weights are held, an estimate
  // still runs its twelve cycles but writes nothing.
  assign weight_write = sweep | ((phase == WRITE_PHASE) & !cfg_weight_hold);
  assign weight_antenna = sweep ? sweep_antenna : pointer;
  assign weight_value = sweep ? INITIAL_WEIGHT : saturated ? 6'd63 : quotient;

endmodule
