// Time-shared loop filter for the carrier, subcarrier and symbol loops. The
// pipeline queues an antenna when its dump snapshot is written. When idle, the
// engine pops the oldest entry, reads that antenna's snapshot and integrators,
// and writes its frequency words, integrators and done toggle five cycles
// later, so one update takes exactly six cycles.
// The queue entries are clocked on a push, the gain shifts and the update's
// antenna and done bit on a pop, and the integrator and frequency states and
// the carrier and symbol proportional terms on a pop and in their own phase.
// Pointers, count, phase and the head entry run on the free clock.
module loop_engine #(
  parameter int CONTEXT_COUNT = 8,
  localparam int ANTENNA_BITS = $clog2(CONTEXT_COUNT),
  localparam int QUEUE_DEPTH = CONTEXT_COUNT,
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH),
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1)
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     sweep,
  input  logic [ANTENNA_BITS-1:0]  sweep_antenna,

  // configuration
  input  logic [23:0]              cfg_carrier_nominal,
  input  logic [23:0]              cfg_subcarrier_nominal,
  input  logic [23:0]              cfg_symbol_nominal,
  input  logic [23:0]              cfg_loop_gains,

  // queue push from the pipeline
  input  logic                     push_valid,
  input  logic [ANTENNA_BITS-1:0]  push_antenna,

  // context read
  output logic [ANTENNA_BITS-1:0]  read_antenna,
  input  logic                     snapshot_prompt_negative,
  input  logic [19:0]              snapshot_prompt_q,
  input  logic [19:0]              snapshot_early,
  input  logic [19:0]              snapshot_late,
  input  logic [19:0]              snapshot_transition_hold,
  input  logic                     snapshot_previous_sign,
  input  logic [23:0]              carrier_integ,
  input  logic [23:0]              subcarrier_integ,
  input  logic [23:0]              symbol_integ,
  input  logic [CONTEXT_COUNT-1:0] dump_toggle,
  input  logic [CONTEXT_COUNT-1:0] done_toggle,

  // context write
  output logic                     engine_write,
  output logic [ANTENNA_BITS-1:0]  engine_antenna,
  output logic [23:0]              engine_carrier_freq,
  output logic [23:0]              engine_subcarrier_freq,
  output logic [23:0]              engine_symbol_freq,
  output logic [23:0]              engine_carrier_integ,
  output logic [23:0]              engine_subcarrier_integ,
  output logic [23:0]              engine_symbol_integ,
  output logic                     engine_done_toggle
);

  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(QUEUE_DEPTH - 1);
  localparam logic [2:0] WRITE_PHASE = 3'd5;

  // Antenna queue, oldest first. An antenna waits in it at most once, because
  // its next dump finds the previous one pending until the update is written.
  logic [ANTENNA_BITS-1:0] queue [QUEUE_DEPTH];
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] head_next;
  logic [POINTER_BITS-1:0] tail;
  logic [COUNT_BITS-1:0]   queue_count;
  logic [2:0]              phase;
  logic                    pop;
  logic [ANTENNA_BITS-1:0] head_entry;
  logic [ANTENNA_BITS-1:0] head_entry_next;

  logic                    queue_clock;

  assign pop = !sweep & (phase == 3'd0) & (queue_count != '0);
  assign read_antenna = head_entry;

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (push_valid),
    .test_enable (scan_en),
    .gated_clk   (queue_clock)
  );

  // A push in a sweep would write an entry that the sweep has just emptied,
  // so the entry needs no sweep term.
  always_ff @(posedge queue_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue[i] <= '0;
      end
    end else begin
      queue[tail] <= push_antenna;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      queue_count <= '0;
    end else if (sweep) begin
      head <= '0;
      tail <= '0;
      queue_count <= '0;
    end else begin
      if (push_valid) begin
        tail <= (tail == LAST_ENTRY) ? '0 : tail + 1'b1;
      end
      if (pop) begin
        head <= (head == LAST_ENTRY) ? '0 : head + 1'b1;
      end
      queue_count <= queue_count + COUNT_BITS'(push_valid) - COUNT_BITS'(pop);
    end
  end

  // The context read is addressed from a register that holds queue[head], to
  // keep the queue's multiplexer off the path into the gain shifts. It takes
  // the entry at the next head, or the antenna pushed into that entry.
  always_comb begin
    head_next = head;
    if (sweep) begin
      head_next = '0;
    end else if (pop) begin
      head_next = (head == LAST_ENTRY) ? '0 : head + 1'b1;
    end
  end

  assign head_entry_next = (push_valid && tail == head_next) ? push_antenna : queue[head_next];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_entry <= '0;
    end else begin
      head_entry <= head_entry_next;
    end
  end

  // A push into a full queue would mean an antenna queued twice.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else if (rst_n) begin
      assert (!(push_valid && !pop && queue_count == COUNT_BITS'(QUEUE_DEPTH)))
        else $error("loop_engine: push into a full queue");
      assert (head_entry == queue[head])
        else $error("loop_engine: head entry %0d differs from queue[head] %0d", head_entry, queue[head]);
    end
  end

  // update sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (sweep) begin
      phase <= '0;
    end else if (pop) begin
      phase <= 3'd1;
    end else if (phase == WRITE_PHASE) begin
      phase <= '0;
    end else if (phase != 3'd0) begin
      phase <= phase + 3'd1;
    end
  end

  // errors from the snapshot, read in the pop cycle
  logic signed [20:0] prompt_q_wide;
  logic signed [19:0] subcarrier_minuend;
  logic signed [19:0] subcarrier_subtrahend;
  logic signed [20:0] hold_wide;
  logic signed [21:0] carrier_flipped;
  logic signed [21:0] carrier_proportional_low;
  logic signed [21:0] carrier_integral_low;
  logic signed [21:0] subcarrier_error;
  logic               symbol_negative;
  logic signed [21:0] symbol_flipped;
  logic signed [21:0] symbol_proportional_low;
  logic signed [21:0] symbol_integral_low;

  assign prompt_q_wide = 21'($signed(snapshot_prompt_q));
  assign hold_wide = 21'($signed(snapshot_transition_hold));

  // A negative carrier or symbol error is shifted in ones' complement. The +1
  // that completes its negation is kept as a carry bit for the integrator and
  // frequency sums, which keeps the negation's carry chain out of the pop
  // cycle. The carry is set when the bits shifted out of e are all zero, the
  // one case in which (~e + 1) >>> g and ~e >>> g differ.
  assign carrier_flipped = 22'(prompt_q_wide) ^ {22{snapshot_prompt_negative}};
  assign carrier_proportional_low = 22'(prompt_q_wide) & ~(22'h3FFFFF << cfg_loop_gains[3:0]);
  assign carrier_integral_low = 22'(prompt_q_wide) & ~(22'h3FFFFF << cfg_loop_gains[7:4]);

  // The sign is applied by swapping the operands, so the subcarrier error
  // takes one carry chain and not a difference and its negation in series.
  assign subcarrier_minuend = snapshot_prompt_negative ? $signed(snapshot_late) : $signed(snapshot_early);
  assign subcarrier_subtrahend = snapshot_prompt_negative ? $signed(snapshot_early) : $signed(snapshot_late);
  assign subcarrier_error = 22'(subcarrier_minuend) - 22'(subcarrier_subtrahend);

  // (sp - pp) / 2 is +1, -1 or 0
  assign symbol_negative = snapshot_prompt_negative & !snapshot_previous_sign;

  always_comb begin
    if (snapshot_prompt_negative == snapshot_previous_sign) begin
      symbol_flipped = '0;
    end else if (snapshot_prompt_negative) begin
      symbol_flipped = ~22'(hold_wide);
    end else begin
      symbol_flipped = 22'(hold_wide);
    end
  end

  assign symbol_proportional_low = 22'(hold_wide) & ~(22'h3FFFFF << cfg_loop_gains[19:16]);
  assign symbol_integral_low = 22'(hold_wide) & ~(22'h3FFFFF << cfg_loop_gains[23:20]);

  logic signed [21:0] carrier_proportional;
  logic               carrier_proportional_carry;
  logic signed [21:0] carrier_integral;
  logic               carrier_integral_carry;
  logic signed [21:0] subcarrier_proportional;
  logic signed [21:0] subcarrier_integral;
  logic signed [21:0] symbol_proportional;
  logic               symbol_proportional_carry;
  logic signed [21:0] symbol_integral;
  logic               symbol_integral_carry;
  logic signed [23:0] carrier_integ_state;
  logic signed [23:0] subcarrier_integ_state;
  logic signed [23:0] symbol_integ_state;
  logic               done_state;
  logic [ANTENNA_BITS-1:0] update_antenna;

  logic               pop_clock;
  logic               integ_clock;

  function automatic logic signed [23:0] saturate24(input logic signed [24:0] value);
    if (value > 25'sd8388607) begin
      return 24'sd8388607;
    end
    if (value < -25'sd8388608) begin
      return -24'sd8388608;
    end
    return value[23:0];
  endfunction

  // gain shifts in the pop cycle
  clock_gate u_pop_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (pop_clock)
  );

  always_ff @(posedge pop_clock or negedge rst_n) begin
    if (!rst_n) begin
      carrier_proportional_carry <= 1'b0;
      carrier_integral <= '0;
      carrier_integral_carry <= 1'b0;
      subcarrier_proportional <= '0;
      subcarrier_integral <= '0;
      symbol_proportional_carry <= 1'b0;
      symbol_integral <= '0;
      symbol_integral_carry <= 1'b0;
      done_state <= 1'b0;
      update_antenna <= '0;
    end else begin
      carrier_proportional_carry <= snapshot_prompt_negative & (carrier_proportional_low == '0);
      carrier_integral <= carrier_flipped >>> cfg_loop_gains[7:4];
      carrier_integral_carry <= snapshot_prompt_negative & (carrier_integral_low == '0);
      subcarrier_proportional <= subcarrier_error >>> cfg_loop_gains[11:8];
      subcarrier_integral <= subcarrier_error >>> cfg_loop_gains[15:12];
      symbol_proportional_carry <= symbol_negative & (symbol_proportional_low == '0);
      symbol_integral <= symbol_flipped >>> cfg_loop_gains[23:20];
      symbol_integral_carry <= symbol_negative & (symbol_integral_low == '0);
      done_state <= dump_toggle[read_antenna];
      update_antenna <= read_antenna;
    end
  end

  // Integrators, taken in the pop cycle and summed in phase 1. The carrier and
  // symbol proportional terms are shifted in the pop cycle and take their carry
  // in phase 1, so the frequency sums keep three operands.
  clock_gate u_integ_gate (
    .clk         (clk),
    .enable      (pop | (phase == 3'd1)),
    .test_enable (scan_en),
    .gated_clk   (integ_clock)
  );

  always_ff @(posedge integ_clock or negedge rst_n) begin
    if (!rst_n) begin
      carrier_integ_state <= '0;
      subcarrier_integ_state <= '0;
      symbol_integ_state <= '0;
      carrier_proportional <= '0;
      symbol_proportional <= '0;
    end else if (pop) begin
      carrier_integ_state <= carrier_integ;
      subcarrier_integ_state <= subcarrier_integ;
      symbol_integ_state <= symbol_integ;
      carrier_proportional <= carrier_flipped >>> cfg_loop_gains[3:0];
      symbol_proportional <= symbol_flipped >>> cfg_loop_gains[19:16];
    end else begin
      carrier_proportional <= carrier_proportional + 22'(carrier_proportional_carry);
      symbol_proportional <= symbol_proportional + 22'(symbol_proportional_carry);
      carrier_integ_state <= saturate24(25'(carrier_integ_state) + 25'(carrier_integral) + 25'(carrier_integral_carry));
      subcarrier_integ_state <= saturate24(25'(subcarrier_integ_state) + 25'(subcarrier_integral));
      symbol_integ_state <= saturate24(25'(symbol_integ_state) + 25'(symbol_integral) + 25'(symbol_integral_carry));
    end
  end

  // Frequency words: the NOMINAL registers are taken in the pop cycle and the
  // sums formed in phase 2. The symbol loop's sum does not wrap: it is clamped
  // so that a symbol lasts 4 to 256 samples.
  localparam logic signed [26:0] SYMBOL_FREQ_MIN = 27'sh010000;
  localparam logic signed [26:0] SYMBOL_FREQ_MAX = 27'sh400000;

  logic [23:0]        carrier_freq_state;
  logic [23:0]        subcarrier_freq_state;
  logic [23:0]        symbol_freq_state;
  logic signed [26:0] symbol_freq_sum;
  logic [23:0]        symbol_freq_clamped;
  logic               freq_clock;

  assign symbol_freq_sum = $signed({3'b000, symbol_freq_state}) + 27'(symbol_integ_state) + 27'(symbol_proportional);

  always_comb begin
    if (symbol_freq_sum < SYMBOL_FREQ_MIN) begin
      symbol_freq_clamped = 24'(SYMBOL_FREQ_MIN);
    end else if (symbol_freq_sum > SYMBOL_FREQ_MAX) begin
      symbol_freq_clamped = 24'(SYMBOL_FREQ_MAX);
    end else begin
      symbol_freq_clamped = symbol_freq_sum[23:0];
    end
  end

  clock_gate u_freq_gate (
    .clk         (clk),
    .enable      (pop | (phase == 3'd2)),
    .test_enable (scan_en),
    .gated_clk   (freq_clock)
  );

  always_ff @(posedge freq_clock or negedge rst_n) begin
    if (!rst_n) begin
      carrier_freq_state <= '0;
      subcarrier_freq_state <= '0;
      symbol_freq_state <= '0;
    end else if (pop) begin
      carrier_freq_state <= cfg_carrier_nominal;
      subcarrier_freq_state <= cfg_subcarrier_nominal;
      symbol_freq_state <= cfg_symbol_nominal;
    end else begin
      carrier_freq_state <= carrier_freq_state + carrier_integ_state + 24'(carrier_proportional);
      subcarrier_freq_state <= subcarrier_freq_state + subcarrier_integ_state + 24'(subcarrier_proportional);
      symbol_freq_state <= symbol_freq_clamped;
    end
  end

  // write port, also the sweep's
  assign engine_write = sweep | (phase == WRITE_PHASE);
  assign engine_antenna = sweep ? sweep_antenna : update_antenna;
  assign engine_carrier_freq = sweep ? cfg_carrier_nominal : carrier_freq_state;
  assign engine_subcarrier_freq = sweep ? cfg_subcarrier_nominal : subcarrier_freq_state;
  assign engine_symbol_freq = sweep ? cfg_symbol_nominal : symbol_freq_state;
  assign engine_carrier_integ = sweep ? 24'd0 : carrier_integ_state;
  assign engine_subcarrier_integ = sweep ? 24'd0 : subcarrier_integ_state;
  assign engine_symbol_integ = sweep ? 24'd0 : symbol_integ_state;
  assign engine_done_toggle = sweep ? done_toggle[sweep_antenna] : done_state;

endmodule
