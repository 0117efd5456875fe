// The five tracking units wired as in the top level, for the unit bench.
module tracking_cluster #(
  parameter int CONTEXT_COUNT = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        smp_valid,
  input  logic [3:0]                  smp_slot,
  input  logic [11:0]                 smp_i,
  input  logic [11:0]                 smp_q,
  input  logic                        scan_en,
  input  logic                        cfg_run,
  input  logic                        cfg_weight_hold,
  input  logic                        ev_nominal_written,
  input  logic                        ev_shifts_written,
  input  logic [3:0]                  cfg_soft_shift,
  input  logic [3:0]                  cfg_mom_log2,
  input  logic [3:0]                  cfg_weight_shift,
  input  logic [23:0]                 cfg_carrier_nominal,
  input  logic [23:0]                 cfg_subcarrier_nominal,
  input  logic [23:0]                 cfg_symbol_nominal,
  input  logic [23:0]                 cfg_loop_gains,
  input  logic [15:0]                 cfg_timeout,
  input  logic [16*CONTEXT_COUNT-1:0] cfg_index_offset,
  output logic                        sts_locked,
  output logic [CONTEXT_COUNT-1:0]    ev_drop,
  output logic                        ev_discard,
  output logic                        ev_gap,
  output logic                        ev_resync,
  output logic [CONTEXT_COUNT-1:0]    ev_overrun,
  output logic [6*CONTEXT_COUNT-1:0]  sts_weights,
  output logic                        sym_wr_valid,
  output logic [2:0]                  sym_wr_antenna,
  output logic [31:0]                 sym_wr_word
);

  logic [2:0]  read_antenna;
  logic        slot_valid;
  logic [2:0]  slot_antenna;
  logic        slot_accepted;
  logic        slot_restart;
  logic [11:0] slot_i;
  logic [11:0] slot_q;
  logic        sweep;
  logic [2:0]  sweep_antenna;

  logic [23:0] read_carrier_phase;
  logic [23:0] read_subcarrier_phase;
  logic [23:0] read_symbol_phase;
  logic [19:0] read_prompt_i;
  logic [19:0] read_prompt_q;
  logic [19:0] read_early;
  logic [19:0] read_late;
  logic [19:0] read_transition;
  logic [19:0] read_transition_hold;
  logic        read_previous_sign;
  logic [15:0] read_symbol_count;
  logic [17:0] read_sum_abs;
  logic [26:0] read_sum_sq;
  logic [7:0]  read_window_count;
  logic [15:0] read_gap_count;
  logic [23:0] read_carrier_freq;
  logic [23:0] read_subcarrier_freq;
  logic [23:0] read_symbol_freq;
  logic [5:0]  read_weight;
  logic        read_dump_toggle;
  logic        read_moment_toggle;

  logic [2:0]  write_antenna;
  logic        sample_write;
  logic        symbol_write;
  logic [23:0] write_carrier_phase;
  logic [23:0] write_subcarrier_phase;
  logic [23:0] write_symbol_phase;
  logic [19:0] write_prompt_i;
  logic [19:0] write_prompt_q;
  logic [19:0] write_early;
  logic [19:0] write_late;
  logic [19:0] write_transition;
  logic [19:0] write_transition_hold;
  logic        write_previous_sign;
  logic [15:0] write_symbol_count;
  logic [17:0] write_sum_abs;
  logic [26:0] write_sum_sq;
  logic [7:0]  write_window_count;
  logic [15:0] write_gap_count;
  logic        dump_write;
  logic        dump_prompt_negative;
  logic [19:0] dump_prompt_q;
  logic [19:0] dump_early;
  logic [19:0] dump_late;
  logic [19:0] dump_transition_hold;
  logic        dump_previous_sign;
  logic        dump_toggle_next;
  logic        moment_write;
  logic [17:0] moment_sum_abs;
  logic [26:0] moment_sum_sq;
  logic        moment_toggle_next;

  logic        push_valid;
  logic [2:0]  push_antenna;
  logic [2:0]  engine_read_antenna;
  logic        snapshot_prompt_negative;
  logic [19:0] snapshot_prompt_q;
  logic [19:0] snapshot_early;
  logic [19:0] snapshot_late;
  logic [19:0] snapshot_transition_hold;
  logic        snapshot_previous_sign;
  logic [23:0] carrier_integ;
  logic [23:0] subcarrier_integ;
  logic [23:0] symbol_integ;
  logic        engine_write;
  logic [2:0]  engine_antenna;
  logic [23:0] engine_carrier_freq;
  logic [23:0] engine_subcarrier_freq;
  logic [23:0] engine_symbol_freq;
  logic [23:0] engine_carrier_integ;
  logic [23:0] engine_subcarrier_integ;
  logic [23:0] engine_symbol_integ;
  logic        engine_done_toggle;

  logic [2:0]  estimator_read_antenna;
  logic [17:0] snapshot_sum_abs;
  logic [26:0] snapshot_sum_sq;
  logic        weight_write;
  logic [2:0]  weight_antenna;
  logic [5:0]  weight_value;

  logic [CONTEXT_COUNT-1:0] dump_toggle;
  logic [CONTEXT_COUNT-1:0] done_toggle;
  logic [CONTEXT_COUNT-1:0] moment_toggle;

  sample_input #(.CONTEXT_COUNT(CONTEXT_COUNT)) u_input (
    .clk, .rst_n, .smp_valid, .smp_slot, .smp_i, .smp_q, .cfg_run, .ev_nominal_written, .ev_shifts_written,
    .read_antenna, .slot_valid, .slot_antenna, .slot_accepted, .slot_restart, .slot_i, .slot_q,
    .sweep, .sweep_antenna, .sts_locked, .ev_discard, .ev_gap, .ev_resync
  );

  context_file #(.CONTEXT_COUNT(CONTEXT_COUNT)) u_context (
    .clk, .rst_n, .scan_en,
    .read_antenna,
    .read_carrier_phase, .read_subcarrier_phase, .read_symbol_phase,
    .read_prompt_i, .read_prompt_q, .read_early, .read_late, .read_transition, .read_transition_hold,
    .read_previous_sign, .read_symbol_count, .read_sum_abs, .read_sum_sq, .read_window_count,
    .read_gap_count, .read_carrier_freq, .read_subcarrier_freq, .read_symbol_freq, .read_weight,
    .read_dump_toggle, .read_moment_toggle,
    .write_antenna, .sample_write, .symbol_write,
    .write_carrier_phase, .write_subcarrier_phase, .write_symbol_phase,
    .write_prompt_i, .write_prompt_q, .write_early, .write_late, .write_transition, .write_transition_hold,
    .write_previous_sign, .write_symbol_count, .write_sum_abs, .write_sum_sq, .write_window_count,
    .write_gap_count,
    .dump_write, .dump_prompt_negative, .dump_prompt_q, .dump_early, .dump_late, .dump_transition_hold,
    .dump_previous_sign, .dump_toggle_next,
    .moment_write, .moment_sum_abs, .moment_sum_sq, .moment_toggle_next,
    .engine_read_antenna,
    .snapshot_prompt_negative, .snapshot_prompt_q, .snapshot_early, .snapshot_late,
    .snapshot_transition_hold, .snapshot_previous_sign,
    .carrier_integ, .subcarrier_integ, .symbol_integ,
    .engine_write, .engine_antenna,
    .engine_carrier_freq, .engine_subcarrier_freq, .engine_symbol_freq,
    .engine_carrier_integ, .engine_subcarrier_integ, .engine_symbol_integ, .engine_done_toggle,
    .estimator_read_antenna, .snapshot_sum_abs, .snapshot_sum_sq,
    .weight_write, .weight_antenna, .weight_value,
    .dump_toggle, .done_toggle, .moment_toggle, .weights (sts_weights)
  );

  tracking_pipeline #(.CONTEXT_COUNT(CONTEXT_COUNT)) u_pipeline (
    .clk, .rst_n, .scan_en,
    .cfg_soft_shift, .cfg_mom_log2, .cfg_timeout, .cfg_index_offset,
    .slot_valid, .slot_antenna, .slot_accepted, .slot_restart, .slot_i, .slot_q, .sweep, .sweep_antenna,
    .read_carrier_phase, .read_subcarrier_phase, .read_symbol_phase,
    .read_prompt_i, .read_prompt_q, .read_early, .read_late, .read_transition, .read_transition_hold,
    .read_previous_sign, .read_symbol_count, .read_sum_abs, .read_sum_sq, .read_window_count,
    .read_gap_count, .read_carrier_freq, .read_subcarrier_freq, .read_symbol_freq, .read_weight,
    .read_dump_toggle, .read_moment_toggle,
    .done_toggle,
    .write_antenna, .sample_write, .symbol_write,
    .write_carrier_phase, .write_subcarrier_phase, .write_symbol_phase,
    .write_prompt_i, .write_prompt_q, .write_early, .write_late, .write_transition, .write_transition_hold,
    .write_previous_sign, .write_symbol_count, .write_sum_abs, .write_sum_sq, .write_window_count,
    .write_gap_count,
    .dump_write, .dump_prompt_negative, .dump_prompt_q, .dump_early, .dump_late, .dump_transition_hold,
    .dump_previous_sign, .dump_toggle_next,
    .moment_write, .moment_sum_abs, .moment_sum_sq, .moment_toggle_next,
    .push_valid, .push_antenna,
    .sym_wr_valid, .sym_wr_antenna, .sym_wr_word,
    .ev_overrun, .ev_drop
  );

  loop_engine #(.CONTEXT_COUNT(CONTEXT_COUNT)) u_engine (
    .clk, .rst_n, .scan_en, .sweep, .sweep_antenna,
    .cfg_carrier_nominal, .cfg_subcarrier_nominal, .cfg_symbol_nominal, .cfg_loop_gains,
    .push_valid, .push_antenna,
    .read_antenna (engine_read_antenna),
    .snapshot_prompt_negative, .snapshot_prompt_q, .snapshot_early, .snapshot_late,
    .snapshot_transition_hold, .snapshot_previous_sign,
    .carrier_integ, .subcarrier_integ, .symbol_integ, .dump_toggle, .done_toggle,
    .engine_write, .engine_antenna,
    .engine_carrier_freq, .engine_subcarrier_freq, .engine_symbol_freq,
    .engine_carrier_integ, .engine_subcarrier_integ, .engine_symbol_integ, .engine_done_toggle
  );

  snr_estimator #(.CONTEXT_COUNT(CONTEXT_COUNT)) u_snr (
    .clk, .rst_n, .scan_en, .sweep, .sweep_antenna,
    .cfg_mom_log2, .cfg_weight_shift, .cfg_weight_hold,
    .moment_toggle,
    .read_antenna (estimator_read_antenna),
    .snapshot_sum_abs, .snapshot_sum_sq,
    .weight_write, .weight_antenna, .weight_value
  );

endmodule
