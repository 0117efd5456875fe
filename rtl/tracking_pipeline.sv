// Shared tracking pipeline. A slot's context arrives registered from the
// context file in S1, and S2 to S7 step the three NCOs, remove the carrier, run
// the subcarrier and transition arms and form the soft symbol and its square on
// a dump. In S8 the moment sums are accumulated, the dump is tested against the
// engine's done toggle, and the context, the snapshots and the FIFO word are
// written. The few fields that seldom change (gap and symbol counts, window
// counts, moment and soft shifts) sit behind one clock gate a stage, opened
// only in a cycle in which one of them takes a new value.
module tracking_pipeline #(
  parameter int CONTEXT_COUNT = 8,
  localparam int ANTENNA_BITS = $clog2(CONTEXT_COUNT)
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // configuration
  input  logic [3:0]                   cfg_soft_shift,
  input  logic [3:0]                   cfg_mom_log2,
  input  logic [15:0]                  cfg_timeout,
  input  logic [16*CONTEXT_COUNT-1:0]  cfg_index_offset,

  // slot from the sample input (S1)
  input  logic                         slot_valid,
  input  logic [ANTENNA_BITS-1:0]      slot_antenna,
  input  logic                         slot_accepted,
  input  logic                         slot_restart,
  input  logic [11:0]                  slot_i,
  input  logic [11:0]                  slot_q,
  input  logic                         sweep,
  input  logic [ANTENNA_BITS-1:0]      sweep_antenna,

  // context read (S1)
  input  logic [23:0]                  read_carrier_phase,
  input  logic [23:0]                  read_subcarrier_phase,
  input  logic [23:0]                  read_symbol_phase,
  input  logic [19:0]                  read_prompt_i,
  input  logic [19:0]                  read_prompt_q,
  input  logic [19:0]                  read_early,
  input  logic [19:0]                  read_late,
  input  logic [19:0]                  read_transition,
  input  logic [19:0]                  read_transition_hold,
  input  logic                         read_previous_sign,
  input  logic [15:0]                  read_symbol_count,
  input  logic [17:0]                  read_sum_abs,
  input  logic [26:0]                  read_sum_sq,
  input  logic [7:0]                   read_window_count,
  input  logic [15:0]                  read_gap_count,
  input  logic [23:0]                  read_carrier_freq,
  input  logic [23:0]                  read_subcarrier_freq,
  input  logic [23:0]                  read_symbol_freq,
  input  logic [5:0]                   read_weight,
  input  logic                         read_dump_toggle,
  input  logic                         read_moment_toggle,

  // done toggles as they stand in the context flops
  input  logic [CONTEXT_COUNT-1:0]     done_toggle,

  // context write-back (S8)
  output logic [ANTENNA_BITS-1:0]      write_antenna,
  output logic                         sample_write,
  output logic [23:0]                  write_carrier_phase,
  output logic [23:0]                  write_subcarrier_phase,
  output logic [23:0]                  write_symbol_phase,
  output logic [19:0]                  write_prompt_i,
  output logic [19:0]                  write_prompt_q,
  output logic [19:0]                  write_early,
  output logic [19:0]                  write_late,
  output logic [19:0]                  write_transition,
  output logic [19:0]                  write_transition_hold,
  output logic [15:0]                  write_gap_count,
  output logic                         symbol_write,
  output logic                         write_previous_sign,
  output logic [15:0]                  write_symbol_count,
  output logic [17:0]                  write_sum_abs,
  output logic [26:0]                  write_sum_sq,
  output logic [7:0]                   write_window_count,
  output logic                         dump_write,
  output logic                         dump_prompt_negative,
  output logic [19:0]                  dump_prompt_q,
  output logic [19:0]                  dump_early,
  output logic [19:0]                  dump_late,
  output logic [19:0]                  dump_transition_hold,
  output logic                         dump_previous_sign,
  output logic                         dump_toggle_next,
  output logic                         moment_write,
  output logic [17:0]                  moment_sum_abs,
  output logic [26:0]                  moment_sum_sq,
  output logic                         moment_toggle_next,

  // engine queue push (S8)
  output logic                         push_valid,
  output logic [ANTENNA_BITS-1:0]      push_antenna,

  // symbol to the FIFO bank (S8)
  output logic                         sym_wr_valid,
  output logic [ANTENNA_BITS-1:0]      sym_wr_antenna,
  output logic [31:0]                  sym_wr_word,

  // status events
  output logic [CONTEXT_COUNT-1:0]     ev_overrun,
  output logic [CONTEXT_COUNT-1:0]     ev_drop
);

  // Configuration as it stood in the slot's S1 cycle, so that a register
  // write never splits a slot in flight.
  logic [3:0]  s1_soft_shift;
  logic [3:0]  s1_mom_log2;
  logic [15:0] s1_timeout;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_soft_shift <= '0;
      s1_mom_log2 <= '0;
      s1_timeout <= '0;
    end else begin
      s1_soft_shift <= cfg_soft_shift;
      s1_mom_log2 <= cfg_mom_log2;
      s1_timeout <= cfg_timeout;
    end
  end

  // S2: NCOs, subcarrier references, symbol timing, gap count
  logic [12:0] symbol_low_sum;
  logic        early_negative;
  logic        late_negative;
  logic [15:0] gap_next;
  logic [15:0] timeout_less_one;
  logic [12:0] carrier_low_sum;
  logic [12:0] subcarrier_low_sum;

  logic                    s2_valid;
  logic [ANTENNA_BITS-1:0] s2_antenna;
  logic [11:0]             s2_sample_i;
  logic [11:0]             s2_sample_q;
  logic [11:0]             s2_carrier_phase_low;
  logic [11:0]             s2_carrier_phase_high;
  logic                    s2_carrier_carry;
  logic [11:0]             s2_subcarrier_phase_low;
  logic [11:0]             s2_subcarrier_phase_high;
  logic                    s2_subcarrier_carry;
  logic [11:0]             s2_symbol_phase_low;
  logic [12:0]             s2_symbol_phase_high;
  logic                    s2_symbol_carry;
  logic                    s2_symbol_first_half;
  logic                    s2_prompt_negative;
  logic                    s2_early_negative;
  logic                    s2_late_negative;
  logic [15:0]             s2_gap_count;
  logic                    s2_drop;
  logic [19:0]             s2_prompt_i;
  logic [19:0]             s2_prompt_q;
  logic [19:0]             s2_early;
  logic [19:0]             s2_late;
  logic [19:0]             s2_transition;
  logic [19:0]             s2_transition_hold;
  logic                    s2_previous_sign;
  logic [15:0]             s2_symbol_count;
  logic [17:0]             s2_sum_abs;
  logic [26:0]             s2_sum_sq;
  logic [7:0]              s2_window_count;
  logic [5:0]              s2_weight;
  logic                    s2_dump_toggle;
  logic                    s2_restart;
  logic [3:0]              s2_mom_log2;
  logic [3:0]              s2_soft_shift;
  logic                    s2_moment_toggle;
  logic signed [9:0]       s2_sine;
  logic signed [9:0]       s2_cosine;

  // sign bit of the phase plus and minus 2^21
  assign early_negative = read_subcarrier_phase[23] ^ (read_subcarrier_phase[22] & read_subcarrier_phase[21]);
  assign late_negative = read_subcarrier_phase[23] ^ !(read_subcarrier_phase[22] | read_subcarrier_phase[21]);
  assign gap_next = slot_accepted ? 16'd0 : (read_gap_count == 16'hFFFF) ? 16'hFFFF : read_gap_count + 16'd1;

  // The drop test compares the gap count before its increment, against the
  // timeout less one, to keep the increment off the context file's path.
  assign timeout_less_one = s1_timeout - 16'd1;

  // The phases are only written back in S8, and the dump and mid-symbol
  // flags are first used in S5, so the carry between the halves of each phase
  // sum is added one cycle later, in S3.
  assign carrier_low_sum = {1'b0, read_carrier_phase[11:0]} + {1'b0, read_carrier_freq[11:0]};
  assign subcarrier_low_sum = {1'b0, read_subcarrier_phase[11:0]} + {1'b0, read_subcarrier_freq[11:0]};
  assign symbol_low_sum = {1'b0, read_symbol_phase[11:0]} + {1'b0, read_symbol_freq[11:0]};

  sincos_table u_sincos (
    .clk    (clk),
    .rst_n  (rst_n),
    .phase  (read_carrier_phase[23:16]),
    .sine   (s2_sine),
    .cosine (s2_cosine)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_antenna <= '0;
      s2_sample_i <= '0;
      s2_sample_q <= '0;
      s2_carrier_phase_low <= '0;
      s2_carrier_phase_high <= '0;
      s2_carrier_carry <= 1'b0;
      s2_subcarrier_phase_low <= '0;
      s2_subcarrier_phase_high <= '0;
      s2_subcarrier_carry <= 1'b0;
      s2_symbol_phase_low <= '0;
      s2_symbol_phase_high <= '0;
      s2_symbol_carry <= 1'b0;
      s2_symbol_first_half <= 1'b0;
      s2_prompt_negative <= 1'b0;
      s2_early_negative <= 1'b0;
      s2_late_negative <= 1'b0;
      s2_drop <= 1'b0;
      s2_prompt_i <= '0;
      s2_prompt_q <= '0;
      s2_early <= '0;
      s2_late <= '0;
      s2_transition <= '0;
      s2_transition_hold <= '0;
      s2_previous_sign <= 1'b0;
      s2_sum_abs <= '0;
      s2_sum_sq <= '0;
      s2_weight <= '0;
      s2_dump_toggle <= 1'b0;
      s2_restart <= 1'b0;
      s2_moment_toggle <= 1'b0;
    end else begin
      s2_valid <= slot_valid & !sweep;
      s2_antenna <= slot_antenna;
      s2_sample_i <= slot_i;
      s2_sample_q <= slot_q;
      s2_carrier_phase_low <= carrier_low_sum[11:0];
      s2_carrier_phase_high <= read_carrier_phase[23:12] + read_carrier_freq[23:12];
      s2_carrier_carry <= carrier_low_sum[12];
      s2_subcarrier_phase_low <= subcarrier_low_sum[11:0];
      s2_subcarrier_phase_high <= read_subcarrier_phase[23:12] + read_subcarrier_freq[23:12];
      s2_subcarrier_carry <= subcarrier_low_sum[12];
      s2_symbol_phase_low <= symbol_low_sum[11:0];
      s2_symbol_phase_high <= {1'b0, read_symbol_phase[23:12]} + {1'b0, read_symbol_freq[23:12]};
      s2_symbol_carry <= symbol_low_sum[12];
      s2_symbol_first_half <= !read_symbol_phase[23];
      s2_prompt_negative <= read_subcarrier_phase[23];
      s2_early_negative <= early_negative;
      s2_late_negative <= late_negative;
      s2_drop <= (s1_timeout != 16'd0) & !slot_accepted & (read_gap_count >= timeout_less_one);
      s2_prompt_i <= read_prompt_i;
      s2_prompt_q <= read_prompt_q;
      s2_early <= read_early;
      s2_late <= read_late;
      s2_transition <= read_transition;
      s2_transition_hold <= read_transition_hold;
      s2_previous_sign <= read_previous_sign;
      s2_sum_abs <= slot_restart ? 18'd0 : read_sum_abs;
      s2_sum_sq <= slot_restart ? 27'd0 : read_sum_sq;
      s2_weight <= read_weight;
      s2_dump_toggle <= read_dump_toggle;
      s2_restart <= slot_restart;
      s2_moment_toggle <= read_moment_toggle;
    end
  end

  // S2 fields that seldom change, clocked only when one of them does
  logic s2_held_load;
  logic s2_held_clock;

  assign s2_held_load = gap_next != s2_gap_count
      | read_symbol_count != s2_symbol_count
      | (slot_restart ? 8'd0 : read_window_count) != s2_window_count
      | s1_mom_log2 != s2_mom_log2
      | s1_soft_shift != s2_soft_shift;

  clock_gate u_s2_held_gate (
    .clk         (clk),
    .enable      (s2_held_load),
    .test_enable (scan_en),
    .gated_clk   (s2_held_clock)
  );

  always_ff @(posedge s2_held_clock or negedge rst_n) begin
    if (!rst_n) begin
      s2_gap_count <= '0;
      s2_symbol_count <= '0;
      s2_window_count <= '0;
      s2_mom_log2 <= '0;
      s2_soft_shift <= '0;
    end else begin
      s2_gap_count <= gap_next;
      s2_symbol_count <= read_symbol_count;
      s2_window_count <= slot_restart ? 8'd0 : read_window_count;
      s2_mom_log2 <= s1_mom_log2;
      s2_soft_shift <= s1_soft_shift;
    end
  end

  // S3 and S4: complex mix
  logic signed [11:0] s4_mixed_i;
  logic signed [11:0] s4_mixed_q;

  complex_mixer u_mixer (
    .clk      (clk),
    .rst_n    (rst_n),
    .sample_i (s2_sample_i),
    .sample_q (s2_sample_q),
    .cosine   (s2_cosine),
    .sine     (s2_sine),
    .mixed_i  (s4_mixed_i),
    .mixed_q  (s4_mixed_q)
  );

  // symbol phase carry, dump and mid-symbol
  logic [12:0] symbol_high_sum;

  assign symbol_high_sum = s2_symbol_phase_high + 13'(s2_symbol_carry);

  logic                    s3_valid;
  logic [ANTENNA_BITS-1:0] s3_antenna;
  logic [23:0]             s3_carrier_phase;
  logic [23:0]             s3_subcarrier_phase;
  logic [23:0]             s3_symbol_phase;
  logic                    s3_prompt_negative;
  logic                    s3_early_negative;
  logic                    s3_late_negative;
  logic                    s3_dump;
  logic                    s3_mid;
  logic [15:0]             s3_gap_count;
  logic                    s3_drop;
  logic [19:0]             s3_prompt_i;
  logic [19:0]             s3_prompt_q;
  logic [19:0]             s3_early;
  logic [19:0]             s3_late;
  logic [19:0]             s3_transition;
  logic [19:0]             s3_transition_hold;
  logic                    s3_previous_sign;
  logic [15:0]             s3_symbol_count;
  logic [17:0]             s3_sum_abs;
  logic [26:0]             s3_sum_sq;
  logic [7:0]              s3_window_count;
  logic [5:0]              s3_weight;
  logic                    s3_dump_toggle;
  logic                    s3_restart;
  logic [3:0]              s3_mom_log2;
  logic [3:0]              s3_soft_shift;
  logic                    s3_moment_toggle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_antenna <= '0;
      s3_carrier_phase <= '0;
      s3_subcarrier_phase <= '0;
      s3_symbol_phase <= '0;
      s3_prompt_negative <= 1'b0;
      s3_early_negative <= 1'b0;
      s3_late_negative <= 1'b0;
      s3_dump <= 1'b0;
      s3_mid <= 1'b0;
      s3_drop <= 1'b0;
      s3_prompt_i <= '0;
      s3_prompt_q <= '0;
      s3_early <= '0;
      s3_late <= '0;
      s3_transition <= '0;
      s3_transition_hold <= '0;
      s3_previous_sign <= 1'b0;
      s3_sum_abs <= '0;
      s3_sum_sq <= '0;
      s3_weight <= '0;
      s3_dump_toggle <= 1'b0;
      s3_restart <= 1'b0;
      s3_moment_toggle <= 1'b0;
    end else begin
      s3_valid <= s2_valid & !sweep;
      s3_antenna <= s2_antenna;
      s3_carrier_phase <= {s2_carrier_phase_high + 12'(s2_carrier_carry), s2_carrier_phase_low};
      s3_subcarrier_phase <= {s2_subcarrier_phase_high + 12'(s2_subcarrier_carry), s2_subcarrier_phase_low};
      s3_symbol_phase <= {symbol_high_sum[11:0], s2_symbol_phase_low};
      s3_prompt_negative <= s2_prompt_negative;
      s3_early_negative <= s2_early_negative;
      s3_late_negative <= s2_late_negative;
      s3_dump <= symbol_high_sum[12];
      s3_mid <= s2_symbol_first_half & symbol_high_sum[11] & !symbol_high_sum[12];
      s3_drop <= s2_drop;
      s3_prompt_i <= s2_prompt_i;
      s3_prompt_q <= s2_prompt_q;
      s3_early <= s2_early;
      s3_late <= s2_late;
      s3_transition <= s2_transition;
      s3_transition_hold <= s2_transition_hold;
      s3_previous_sign <= s2_previous_sign;
      s3_sum_abs <= s2_sum_abs;
      s3_sum_sq <= s2_sum_sq;
      s3_weight <= s2_weight;
      s3_dump_toggle <= s2_dump_toggle;
      s3_restart <= s2_restart;
      s3_moment_toggle <= s2_moment_toggle;
    end
  end

  // S3 fields that seldom change, clocked only when one of them does
  logic s3_held_load;
  logic s3_held_clock;

  assign s3_held_load = s2_gap_count != s3_gap_count
      | s2_symbol_count != s3_symbol_count
      | s2_window_count != s3_window_count
      | s2_mom_log2 != s3_mom_log2
      | s2_soft_shift != s3_soft_shift;

  clock_gate u_s3_held_gate (
    .clk         (clk),
    .enable      (s3_held_load),
    .test_enable (scan_en),
    .gated_clk   (s3_held_clock)
  );

  always_ff @(posedge s3_held_clock or negedge rst_n) begin
    if (!rst_n) begin
      s3_gap_count <= '0;
      s3_symbol_count <= '0;
      s3_window_count <= '0;
      s3_mom_log2 <= '0;
      s3_soft_shift <= '0;
    end else begin
      s3_gap_count <= s2_gap_count;
      s3_symbol_count <= s2_symbol_count;
      s3_window_count <= s2_window_count;
      s3_mom_log2 <= s2_mom_log2;
      s3_soft_shift <= s2_soft_shift;
    end
  end

  logic                    s4_valid;
  logic [ANTENNA_BITS-1:0] s4_antenna;
  logic [23:0]             s4_carrier_phase;
  logic [23:0]             s4_subcarrier_phase;
  logic [23:0]             s4_symbol_phase;
  logic                    s4_prompt_negative;
  logic                    s4_early_negative;
  logic                    s4_late_negative;
  logic                    s4_dump;
  logic                    s4_mid;
  logic [15:0]             s4_gap_count;
  logic                    s4_drop;
  logic [19:0]             s4_prompt_i;
  logic [19:0]             s4_prompt_q;
  logic [19:0]             s4_early;
  logic [19:0]             s4_late;
  logic [19:0]             s4_transition;
  logic [19:0]             s4_transition_hold;
  logic                    s4_previous_sign;
  logic [15:0]             s4_symbol_count;
  logic [17:0]             s4_sum_abs;
  logic [26:0]             s4_sum_sq;
  logic [7:0]              s4_window_count;
  logic [5:0]              s4_weight;
  logic                    s4_dump_toggle;
  logic                    s4_restart;
  logic [3:0]              s4_mom_log2;
  logic [3:0]              s4_soft_shift;
  logic                    s4_moment_toggle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_antenna <= '0;
      s4_carrier_phase <= '0;
      s4_subcarrier_phase <= '0;
      s4_symbol_phase <= '0;
      s4_prompt_negative <= 1'b0;
      s4_early_negative <= 1'b0;
      s4_late_negative <= 1'b0;
      s4_dump <= 1'b0;
      s4_mid <= 1'b0;
      s4_drop <= 1'b0;
      s4_prompt_i <= '0;
      s4_prompt_q <= '0;
      s4_early <= '0;
      s4_late <= '0;
      s4_transition <= '0;
      s4_transition_hold <= '0;
      s4_previous_sign <= 1'b0;
      s4_sum_abs <= '0;
      s4_sum_sq <= '0;
      s4_weight <= '0;
      s4_dump_toggle <= 1'b0;
      s4_restart <= 1'b0;
      s4_moment_toggle <= 1'b0;
    end else begin
      s4_valid <= s3_valid & !sweep;
      s4_antenna <= s3_antenna;
      s4_carrier_phase <= s3_carrier_phase;
      s4_subcarrier_phase <= s3_subcarrier_phase;
      s4_symbol_phase <= s3_symbol_phase;
      s4_prompt_negative <= s3_prompt_negative;
      s4_early_negative <= s3_early_negative;
      s4_late_negative <= s3_late_negative;
      s4_dump <= s3_dump;
      s4_mid <= s3_mid;
      s4_drop <= s3_drop;
      s4_prompt_i <= s3_prompt_i;
      s4_prompt_q <= s3_prompt_q;
      s4_early <= s3_early;
      s4_late <= s3_late;
      s4_transition <= s3_transition;
      s4_transition_hold <= s3_transition_hold;
      s4_previous_sign <= s3_previous_sign;
      s4_sum_abs <= s3_sum_abs;
      s4_sum_sq <= s3_sum_sq;
      s4_weight <= s3_weight;
      s4_dump_toggle <= s3_dump_toggle;
      s4_restart <= s3_restart;
      s4_moment_toggle <= s3_moment_toggle;
    end
  end

  // S4 fields that seldom change, clocked only when one of them does
  logic s4_held_load;
  logic s4_held_clock;

  assign s4_held_load = s3_gap_count != s4_gap_count
      | s3_symbol_count != s4_symbol_count
      | s3_window_count != s4_window_count
      | s3_mom_log2 != s4_mom_log2
      | s3_soft_shift != s4_soft_shift;

  clock_gate u_s4_held_gate (
    .clk         (clk),
    .enable      (s4_held_load),
    .test_enable (scan_en),
    .gated_clk   (s4_held_clock)
  );

  always_ff @(posedge s4_held_clock or negedge rst_n) begin
    if (!rst_n) begin
      s4_gap_count <= '0;
      s4_symbol_count <= '0;
      s4_window_count <= '0;
      s4_mom_log2 <= '0;
      s4_soft_shift <= '0;
    end else begin
      s4_gap_count <= s3_gap_count;
      s4_symbol_count <= s3_symbol_count;
      s4_window_count <= s3_window_count;
      s4_mom_log2 <= s3_mom_log2;
      s4_soft_shift <= s3_soft_shift;
    end
  end

  // S5: arms, mid-symbol hold
  logic [19:0] mixed_i_wide;
  logic [19:0] mixed_q_wide;
  logic [19:0] prompt_i_sum;
  logic [19:0] prompt_q_sum;
  logic [19:0] early_sum;
  logic [19:0] late_sum;
  logic [19:0] transition_sum;

  assign mixed_i_wide = 20'(s4_mixed_i);
  assign mixed_q_wide = 20'(s4_mixed_q);
  assign prompt_i_sum = s4_prompt_negative ? s4_prompt_i - mixed_i_wide : s4_prompt_i + mixed_i_wide;
  assign prompt_q_sum = s4_prompt_negative ? s4_prompt_q - mixed_q_wide : s4_prompt_q + mixed_q_wide;
  assign early_sum = s4_early_negative ? s4_early - mixed_i_wide : s4_early + mixed_i_wide;
  assign late_sum = s4_late_negative ? s4_late - mixed_i_wide : s4_late + mixed_i_wide;
  assign transition_sum = s4_prompt_negative ? s4_transition - mixed_i_wide : s4_transition + mixed_i_wide;

  logic                    s5_valid;
  logic [ANTENNA_BITS-1:0] s5_antenna;
  logic [23:0]             s5_carrier_phase;
  logic [23:0]             s5_subcarrier_phase;
  logic [23:0]             s5_symbol_phase;
  logic                    s5_dump;
  logic [15:0]             s5_gap_count;
  logic                    s5_drop;
  logic [19:0]             s5_prompt_i;
  logic [19:0]             s5_prompt_q;
  logic [19:0]             s5_early;
  logic [19:0]             s5_late;
  logic [19:0]             s5_transition;
  logic [19:0]             s5_transition_hold;
  logic                    s5_previous_sign;
  logic [15:0]             s5_symbol_count;
  logic [17:0]             s5_sum_abs;
  logic [26:0]             s5_sum_sq;
  logic [7:0]              s5_window_count;
  logic [5:0]              s5_weight;
  logic                    s5_dump_toggle;
  logic                    s5_restart;
  logic [3:0]              s5_mom_log2;
  logic [3:0]              s5_soft_shift;
  logic                    s5_moment_toggle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      s5_antenna <= '0;
      s5_carrier_phase <= '0;
      s5_subcarrier_phase <= '0;
      s5_symbol_phase <= '0;
      s5_dump <= 1'b0;
      s5_drop <= 1'b0;
      s5_prompt_i <= '0;
      s5_prompt_q <= '0;
      s5_early <= '0;
      s5_late <= '0;
      s5_transition <= '0;
      s5_transition_hold <= '0;
      s5_previous_sign <= 1'b0;
      s5_sum_abs <= '0;
      s5_sum_sq <= '0;
      s5_weight <= '0;
      s5_dump_toggle <= 1'b0;
      s5_restart <= 1'b0;
      s5_moment_toggle <= 1'b0;
    end else begin
      s5_valid <= s4_valid & !sweep;
      s5_antenna <= s4_antenna;
      s5_carrier_phase <= s4_carrier_phase;
      s5_subcarrier_phase <= s4_subcarrier_phase;
      s5_symbol_phase <= s4_symbol_phase;
      s5_dump <= s4_dump;
      s5_drop <= s4_drop;
      s5_prompt_i <= prompt_i_sum;
      s5_prompt_q <= prompt_q_sum;
      s5_early <= early_sum;
      s5_late <= late_sum;
      s5_transition <= s4_mid ? 20'd0 : transition_sum;
      s5_transition_hold <= s4_mid ? transition_sum : s4_transition_hold;
      s5_previous_sign <= s4_previous_sign;
      s5_sum_abs <= s4_sum_abs;
      s5_sum_sq <= s4_sum_sq;
      s5_weight <= s4_weight;
      s5_dump_toggle <= s4_dump_toggle;
      s5_restart <= s4_restart;
      s5_moment_toggle <= s4_moment_toggle;
    end
  end

  // S5 fields that seldom change, clocked only when one of them does
  logic s5_held_load;
  logic s5_held_clock;

  assign s5_held_load = s4_gap_count != s5_gap_count
      | s4_symbol_count != s5_symbol_count
      | s4_window_count != s5_window_count
      | s4_mom_log2 != s5_mom_log2
      | s4_soft_shift != s5_soft_shift;

  clock_gate u_s5_held_gate (
    .clk         (clk),
    .enable      (s5_held_load),
    .test_enable (scan_en),
    .gated_clk   (s5_held_clock)
  );

  always_ff @(posedge s5_held_clock or negedge rst_n) begin
    if (!rst_n) begin
      s5_gap_count <= '0;
      s5_symbol_count <= '0;
      s5_window_count <= '0;
      s5_mom_log2 <= '0;
      s5_soft_shift <= '0;
    end else begin
      s5_gap_count <= s4_gap_count;
      s5_symbol_count <= s4_symbol_count;
      s5_window_count <= s4_window_count;
      s5_mom_log2 <= s4_mom_log2;
      s5_soft_shift <= s4_soft_shift;
    end
  end

  // S6: soft symbol and index
  logic [20:0]        soft_half;
  logic signed [20:0] soft_rounded;
  logic signed [9:0]  soft_symbol;
  logic [15:0]        index_offset;

  assign soft_half = (s5_soft_shift == 4'd0) ? 21'd0 : 21'd1 << (s5_soft_shift - 4'd1);
  assign soft_rounded = $signed(21'($signed(s5_prompt_i)) + soft_half) >>> s5_soft_shift;
  assign soft_symbol = (soft_rounded > 21'sd511) ? 10'sd511 : (soft_rounded < -21'sd512) ? -10'sd512 : soft_rounded[9:0];
  assign index_offset = cfg_index_offset[16*s5_antenna +: 16];

  logic                    s6_valid;
  logic [ANTENNA_BITS-1:0] s6_antenna;
  logic [23:0]             s6_carrier_phase;
  logic [23:0]             s6_subcarrier_phase;
  logic [23:0]             s6_symbol_phase;
  logic                    s6_dump;
  logic [15:0]             s6_gap_count;
  logic                    s6_drop;
  logic [19:0]             s6_prompt_i;
  logic [19:0]             s6_prompt_q;
  logic [19:0]             s6_early;
  logic [19:0]             s6_late;
  logic [19:0]             s6_transition;
  logic [19:0]             s6_transition_hold;
  logic                    s6_previous_sign;
  logic [15:0]             s6_symbol_count;
  logic [15:0]             s6_index;
  logic signed [9:0]       s6_soft;
  logic [17:0]             s6_sum_abs;
  logic [26:0]             s6_sum_sq;
  logic [7:0]              s6_window_count;
  logic [5:0]              s6_weight;
  logic                    s6_dump_toggle;
  logic                    s6_restart;
  logic [3:0]              s6_mom_log2;
  logic                    s6_moment_toggle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
      s6_antenna <= '0;
      s6_carrier_phase <= '0;
      s6_subcarrier_phase <= '0;
      s6_symbol_phase <= '0;
      s6_dump <= 1'b0;
      s6_drop <= 1'b0;
      s6_prompt_i <= '0;
      s6_prompt_q <= '0;
      s6_early <= '0;
      s6_late <= '0;
      s6_transition <= '0;
      s6_transition_hold <= '0;
      s6_previous_sign <= 1'b0;
      s6_index <= '0;
      s6_soft <= '0;
      s6_sum_abs <= '0;
      s6_sum_sq <= '0;
      s6_weight <= '0;
      s6_dump_toggle <= 1'b0;
      s6_restart <= 1'b0;
      s6_moment_toggle <= 1'b0;
    end else begin
      s6_valid <= s5_valid & !sweep;
      s6_antenna <= s5_antenna;
      s6_carrier_phase <= s5_carrier_phase;
      s6_subcarrier_phase <= s5_subcarrier_phase;
      s6_symbol_phase <= s5_symbol_phase;
      s6_dump <= s5_dump;
      s6_drop <= s5_drop;
      s6_prompt_i <= s5_prompt_i;
      s6_prompt_q <= s5_prompt_q;
      s6_early <= s5_early;
      s6_late <= s5_late;
      s6_transition <= s5_transition;
      s6_transition_hold <= s5_transition_hold;
      s6_previous_sign <= s5_previous_sign;
      s6_index <= s5_symbol_count + index_offset;
      s6_soft <= soft_symbol;
      s6_sum_abs <= s5_sum_abs;
      s6_sum_sq <= s5_sum_sq;
      s6_weight <= s5_weight;
      s6_dump_toggle <= s5_dump_toggle;
      s6_restart <= s5_restart;
      s6_moment_toggle <= s5_moment_toggle;
    end
  end

  // S6 fields that seldom change, clocked only when one of them does
  logic s6_held_load;
  logic s6_held_clock;

  assign s6_held_load = s5_gap_count != s6_gap_count
      | (s5_symbol_count + 16'(s5_dump)) != s6_symbol_count
      | s5_window_count != s6_window_count
      | s5_mom_log2 != s6_mom_log2;

  clock_gate u_s6_held_gate (
    .clk         (clk),
    .enable      (s6_held_load),
    .test_enable (scan_en),
    .gated_clk   (s6_held_clock)
  );

  always_ff @(posedge s6_held_clock or negedge rst_n) begin
    if (!rst_n) begin
      s6_gap_count <= '0;
      s6_symbol_count <= '0;
      s6_window_count <= '0;
      s6_mom_log2 <= '0;
    end else begin
      s6_gap_count <= s5_gap_count;
      s6_symbol_count <= s5_symbol_count + 16'(s5_dump);
      s6_window_count <= s5_window_count;
      s6_mom_log2 <= s5_mom_log2;
    end
  end

  // S7: moment terms and window end
  logic [9:0]  soft_magnitude;
  logic [18:0] soft_square;
  logic [8:0]  window_next;
  logic [8:0]  window_length;
  logic        window_end;

  assign soft_magnitude = s6_soft[9] ? 10'(-s6_soft) : 10'(s6_soft);
  assign soft_square = 19'(s6_soft * s6_soft);
  assign window_next = {1'b0, s6_window_count} + 9'(s6_dump);
  assign window_length = 9'd1 << s6_mom_log2;
  assign window_end = s6_dump & (window_next == window_length);

  logic                    s7_valid;
  logic                    s7_symbol_valid;
  logic [ANTENNA_BITS-1:0] s7_antenna;
  logic [23:0]             s7_carrier_phase;
  logic [23:0]             s7_subcarrier_phase;
  logic [23:0]             s7_symbol_phase;
  logic                    s7_dump;
  logic [15:0]             s7_gap_count;
  logic [CONTEXT_COUNT-1:0] s7_drop;
  logic [19:0]             s7_prompt_i;
  logic [19:0]             s7_prompt_q;
  logic [19:0]             s7_early;
  logic [19:0]             s7_late;
  logic [19:0]             s7_transition;
  logic [19:0]             s7_transition_hold;
  logic                    s7_previous_sign;
  logic [15:0]             s7_symbol_count;
  logic [15:0]             s7_index;
  logic signed [9:0]       s7_soft;
  logic [9:0]              s7_soft_magnitude;
  logic [18:0]             s7_soft_square;
  logic [17:0]             s7_sum_abs;
  logic [26:0]             s7_sum_sq;
  logic [7:0]              s7_window_count;
  logic                    s7_window_end;
  logic [5:0]              s7_weight;
  logic                    s7_dump_toggle;
  logic                    s7_restart;
  logic                    s7_moment_toggle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s7_valid <= 1'b0;
      s7_symbol_valid <= 1'b0;
      s7_antenna <= '0;
      s7_carrier_phase <= '0;
      s7_subcarrier_phase <= '0;
      s7_symbol_phase <= '0;
      s7_dump <= 1'b0;
      s7_drop <= '0;
      s7_prompt_i <= '0;
      s7_prompt_q <= '0;
      s7_early <= '0;
      s7_late <= '0;
      s7_transition <= '0;
      s7_transition_hold <= '0;
      s7_previous_sign <= 1'b0;
      s7_index <= '0;
      s7_soft <= '0;
      s7_soft_magnitude <= '0;
      s7_soft_square <= '0;
      s7_sum_abs <= '0;
      s7_sum_sq <= '0;
      s7_window_end <= 1'b0;
      s7_weight <= '0;
      s7_dump_toggle <= 1'b0;
      s7_restart <= 1'b0;
      s7_moment_toggle <= 1'b0;
    end else begin
      s7_valid <= s6_valid & !sweep;
      s7_symbol_valid <= s6_valid & s6_dump & !sweep;
      s7_antenna <= s6_antenna;
      s7_carrier_phase <= s6_carrier_phase;
      s7_subcarrier_phase <= s6_subcarrier_phase;
      s7_symbol_phase <= s6_symbol_phase;
      s7_dump <= s6_dump;
      s7_drop <= (s6_valid & s6_drop & !sweep) ? CONTEXT_COUNT'(1) << s6_antenna : '0;
      s7_prompt_i <= s6_prompt_i;
      s7_prompt_q <= s6_prompt_q;
      s7_early <= s6_early;
      s7_late <= s6_late;
      s7_transition <= s6_transition;
      s7_transition_hold <= s6_transition_hold;
      s7_previous_sign <= s6_previous_sign;
      s7_index <= s6_index;
      s7_soft <= s6_soft;
      s7_soft_magnitude <= s6_dump ? soft_magnitude : 10'd0;
      s7_soft_square <= s6_dump ? soft_square : 19'd0;
      s7_sum_abs <= s6_sum_abs;
      s7_sum_sq <= s6_sum_sq;
      s7_window_end <= window_end;
      s7_weight <= s6_weight;
      s7_dump_toggle <= s6_dump_toggle;
      s7_restart <= s6_restart;
      s7_moment_toggle <= s6_moment_toggle;
    end
  end

  // S7 fields that seldom change, clocked only when one of them does
  logic s7_held_load;
  logic s7_held_clock;

  assign s7_held_load = s6_gap_count != s7_gap_count
      | s6_symbol_count != s7_symbol_count
      | (window_end ? 8'd0 : window_next[7:0]) != s7_window_count;

  clock_gate u_s7_held_gate (
    .clk         (clk),
    .enable      (s7_held_load),
    .test_enable (scan_en),
    .gated_clk   (s7_held_clock)
  );

  always_ff @(posedge s7_held_clock or negedge rst_n) begin
    if (!rst_n) begin
      s7_gap_count <= '0;
      s7_symbol_count <= '0;
      s7_window_count <= '0;
    end else begin
      s7_gap_count <= s6_gap_count;
      s7_symbol_count <= s6_symbol_count;
      s7_window_count <= window_end ? 8'd0 : window_next[7:0];
    end
  end

  // S8: pending test and write-back
  logic [17:0] sum_abs_next;
  logic [26:0] sum_sq_next;
  logic        pending;
  logic        dump_taken;
  logic        overrun;
  logic        clear_sums;

  assign sum_abs_next = s7_sum_abs + 18'(s7_soft_magnitude);
  assign sum_sq_next = s7_sum_sq + 27'(s7_soft_square);
  assign pending = s7_dump_toggle ^ done_toggle[s7_antenna];
  assign dump_taken = s7_valid & s7_dump & !pending & !sweep;
  assign overrun = s7_valid & s7_dump & pending & !sweep;
  assign clear_sums = sweep | s7_window_end;

  // fields of every sample
  assign sample_write = s7_valid | sweep;
  assign write_antenna = sweep ? sweep_antenna : s7_antenna;
  assign write_carrier_phase = sweep ? 24'd0 : s7_carrier_phase;
  assign write_subcarrier_phase = sweep ? 24'd0 : s7_subcarrier_phase;
  assign write_symbol_phase = sweep ? 24'd0 : s7_symbol_phase;
  assign write_prompt_i = (sweep | s7_dump) ? 20'd0 : s7_prompt_i;
  assign write_prompt_q = (sweep | s7_dump) ? 20'd0 : s7_prompt_q;
  assign write_early = (sweep | s7_dump) ? 20'd0 : s7_early;
  assign write_late = (sweep | s7_dump) ? 20'd0 : s7_late;
  assign write_transition = sweep ? 20'd0 : s7_transition;
  assign write_transition_hold = sweep ? 20'd0 : s7_transition_hold;
  assign write_gap_count = sweep ? 16'd0 : s7_gap_count;

  // fields of every dump, also written when a window restarts
  assign symbol_write = (s7_valid & (s7_dump | s7_restart)) | sweep;
  assign write_previous_sign = !sweep & (s7_dump ? s7_prompt_i[19] : s7_previous_sign);
  assign write_symbol_count = sweep ? 16'd0 : s7_symbol_count;
  assign write_sum_abs = clear_sums ? 18'd0 : sum_abs_next;
  assign write_sum_sq = clear_sums ? 27'd0 : sum_sq_next;
  assign write_window_count = sweep ? 8'd0 : s7_window_count;

  // dump snapshot
  assign dump_write = dump_taken | sweep;
  assign dump_prompt_negative = s7_prompt_i[19];
  assign dump_prompt_q = s7_prompt_q;
  assign dump_early = s7_early;
  assign dump_late = s7_late;
  assign dump_transition_hold = s7_transition_hold;
  assign dump_previous_sign = s7_previous_sign;
  assign dump_toggle_next = sweep ? done_toggle[sweep_antenna] : !s7_dump_toggle;

  // moment snapshot
  assign moment_write = s7_valid & s7_window_end & !sweep;
  assign moment_sum_abs = sum_abs_next;
  assign moment_sum_sq = sum_sq_next;
  assign moment_toggle_next = !s7_moment_toggle;

  // engine queue
  assign push_valid = dump_taken;
  assign push_antenna = s7_antenna;

  // FIFO word, straight from flops. In the one cycle after RUN falls a word
  // can still be presented, and the FIFO side drops it as RUN is low.
  assign sym_wr_valid = s7_symbol_valid;
  assign sym_wr_antenna = s7_antenna;
  assign sym_wr_word = {s7_weight, s7_index, s7_soft};

  // status events
  assign ev_drop = s7_drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_overrun <= '0;
    end else begin
      ev_overrun <= overrun ? CONTEXT_COUNT'(1) << s7_antenna : '0;
    end
  end

endmodule
