// Per-antenna tracking state. Every field group has exactly one writer, and a
// write is a load through that group's own clock gate, so no flop holds its
// value through a mux. Each group's data inputs are also held at zero except
// in its own writes, because the shared write buses change nearly every cycle
// and would otherwise keep switching the data pins of flops that load nothing.
// The pipeline reads a whole context through a registered 8:1 mux, while the
// loop engine and the SNR estimator read their few fields through muxes of
// their own.
module context_file #(
  parameter int CONTEXT_COUNT = 8,
  localparam int ANTENNA_BITS = $clog2(CONTEXT_COUNT)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // pipeline read
  input  logic [ANTENNA_BITS-1:0]     read_antenna,
  output logic [23:0]                 read_carrier_phase,
  output logic [23:0]                 read_subcarrier_phase,
  output logic [23:0]                 read_symbol_phase,
  output logic [19:0]                 read_prompt_i,
  output logic [19:0]                 read_prompt_q,
  output logic [19:0]                 read_early,
  output logic [19:0]                 read_late,
  output logic [19:0]                 read_transition,
  output logic [19:0]                 read_transition_hold,
  output logic                        read_previous_sign,
  output logic [15:0]                 read_symbol_count,
  output logic [17:0]                 read_sum_abs,
  output logic [26:0]                 read_sum_sq,
  output logic [7:0]                  read_window_count,
  output logic [15:0]                 read_gap_count,
  output logic                        read_dump_toggle,
  output logic                        read_moment_toggle,
  output logic [23:0]                 read_carrier_freq,
  output logic [23:0]                 read_subcarrier_freq,
  output logic [23:0]                 read_symbol_freq,
  output logic [5:0]                  read_weight,

  // pipeline writes
  input  logic [ANTENNA_BITS-1:0]     write_antenna,
  input  logic                        sample_write,
  input  logic [23:0]                 write_carrier_phase,
  input  logic [23:0]                 write_subcarrier_phase,
  input  logic [23:0]                 write_symbol_phase,
  input  logic [19:0]                 write_prompt_i,
  input  logic [19:0]                 write_prompt_q,
  input  logic [19:0]                 write_early,
  input  logic [19:0]                 write_late,
  input  logic [19:0]                 write_transition,
  input  logic [19:0]                 write_transition_hold,
  input  logic [15:0]                 write_gap_count,
  input  logic                        symbol_write,
  input  logic                        write_previous_sign,
  input  logic [15:0]                 write_symbol_count,
  input  logic [17:0]                 write_sum_abs,
  input  logic [26:0]                 write_sum_sq,
  input  logic [7:0]                  write_window_count,
  input  logic                        dump_write,
  input  logic                        dump_prompt_negative,
  input  logic [19:0]                 dump_prompt_q,
  input  logic [19:0]                 dump_early,
  input  logic [19:0]                 dump_late,
  input  logic [19:0]                 dump_transition_hold,
  input  logic                        dump_previous_sign,
  input  logic                        dump_toggle_next,
  input  logic                        moment_write,
  input  logic [17:0]                 moment_sum_abs,
  input  logic [26:0]                 moment_sum_sq,
  input  logic                        moment_toggle_next,

  // loop engine read and write
  input  logic [ANTENNA_BITS-1:0]     engine_read_antenna,
  output logic                        snapshot_prompt_negative,
  output logic [19:0]                 snapshot_prompt_q,
  output logic [19:0]                 snapshot_early,
  output logic [19:0]                 snapshot_late,
  output logic [19:0]                 snapshot_transition_hold,
  output logic                        snapshot_previous_sign,
  output logic [23:0]                 carrier_integ,
  output logic [23:0]                 subcarrier_integ,
  output logic [23:0]                 symbol_integ,
  input  logic                        engine_write,
  input  logic [ANTENNA_BITS-1:0]     engine_antenna,
  input  logic [23:0]                 engine_carrier_freq,
  input  logic [23:0]                 engine_subcarrier_freq,
  input  logic [23:0]                 engine_symbol_freq,
  input  logic [23:0]                 engine_carrier_integ,
  input  logic [23:0]                 engine_subcarrier_integ,
  input  logic [23:0]                 engine_symbol_integ,
  input  logic                        engine_done_toggle,

  // SNR estimator read and write
  input  logic [ANTENNA_BITS-1:0]     estimator_read_antenna,
  output logic [17:0]                 snapshot_sum_abs,
  output logic [26:0]                 snapshot_sum_sq,
  input  logic                        weight_write,
  input  logic [ANTENNA_BITS-1:0]     weight_antenna,
  input  logic [5:0]                  weight_value,

  // per-antenna flags and weights
  output logic [CONTEXT_COUNT-1:0]    dump_toggle,
  output logic [CONTEXT_COUNT-1:0]    done_toggle,
  output logic [CONTEXT_COUNT-1:0]    moment_toggle,
  output logic [6*CONTEXT_COUNT-1:0]  weights
);

  logic [23:0] carrier_phase [CONTEXT_COUNT];
  logic [23:0] subcarrier_phase [CONTEXT_COUNT];
  logic [23:0] symbol_phase [CONTEXT_COUNT];
  logic [19:0] prompt_i [CONTEXT_COUNT];
  logic [19:0] prompt_q [CONTEXT_COUNT];
  logic [19:0] early [CONTEXT_COUNT];
  logic [19:0] late [CONTEXT_COUNT];
  logic [19:0] transition [CONTEXT_COUNT];
  logic [19:0] transition_hold [CONTEXT_COUNT];
  logic        previous_sign [CONTEXT_COUNT];
  logic [15:0] symbol_count [CONTEXT_COUNT];
  logic [17:0] sum_abs [CONTEXT_COUNT];
  logic [26:0] sum_sq [CONTEXT_COUNT];
  logic [7:0]  window_count [CONTEXT_COUNT];
  logic [15:0] gap_count [CONTEXT_COUNT];
  logic        held_prompt_negative [CONTEXT_COUNT];
  logic [19:0] held_prompt_q [CONTEXT_COUNT];
  logic [19:0] held_early [CONTEXT_COUNT];
  logic [19:0] held_late [CONTEXT_COUNT];
  logic [19:0] held_transition_hold [CONTEXT_COUNT];
  logic        held_previous_sign [CONTEXT_COUNT];
  logic [17:0] held_sum_abs [CONTEXT_COUNT];
  logic [26:0] held_sum_sq [CONTEXT_COUNT];
  logic [23:0] carrier_freq [CONTEXT_COUNT];
  logic [23:0] subcarrier_freq [CONTEXT_COUNT];
  logic [23:0] symbol_freq [CONTEXT_COUNT];
  logic [23:0] carrier_integ_all [CONTEXT_COUNT];
  logic [23:0] subcarrier_integ_all [CONTEXT_COUNT];
  logic [23:0] symbol_integ_all [CONTEXT_COUNT];
  logic [5:0]  weight [CONTEXT_COUNT];

  for (genvar a = 0; a < CONTEXT_COUNT; a++) begin : g_antenna
    logic sample_clock;
    logic symbol_clock;
    logic dump_clock;
    logic moment_clock;
    logic engine_clock;
    logic weight_clock;
    logic [23:0] stored_carrier_phase;
    logic [23:0] stored_subcarrier_phase;
    logic [23:0] stored_symbol_phase;
    logic [19:0] stored_prompt_i;
    logic [19:0] stored_prompt_q;
    logic [19:0] stored_early;
    logic [19:0] stored_late;
    logic [19:0] stored_transition;
    logic [19:0] stored_transition_hold;
    logic        stored_previous_sign;
    logic [15:0] stored_symbol_count;
    logic [17:0] stored_sum_abs;
    logic [26:0] stored_sum_sq;
    logic [7:0]  stored_window_count;
    logic [15:0] stored_gap_count;
    logic        stored_dump_toggle;
    logic        stored_held_prompt_negative;
    logic [19:0] stored_held_prompt_q;
    logic [19:0] stored_held_early;
    logic [19:0] stored_held_late;
    logic [19:0] stored_held_transition_hold;
    logic        stored_held_previous_sign;
    logic [17:0] stored_held_sum_abs;
    logic [26:0] stored_held_sum_sq;
    logic        stored_moment_toggle;
    logic [23:0] stored_carrier_freq;
    logic [23:0] stored_subcarrier_freq;
    logic [23:0] stored_symbol_freq;
    logic [23:0] stored_carrier_integ;
    logic [23:0] stored_subcarrier_integ;
    logic [23:0] stored_symbol_integ;
    logic        stored_done_toggle;
    logic [5:0]  stored_weight;
    logic        sample_enable;
    logic        symbol_enable;
    logic        dump_enable;
    logic        moment_enable;

    // Group enables. They gate the clock and also zero the group's write data,
    // so that a bus toggling for another antenna leaves these data pins still.
    assign sample_enable = sample_write && write_antenna == ANTENNA_BITS'(a);
    assign symbol_enable = symbol_write && write_antenna == ANTENNA_BITS'(a);
    assign dump_enable = dump_write && write_antenna == ANTENNA_BITS'(a);
    assign moment_enable = moment_write && write_antenna == ANTENNA_BITS'(a);

    // one clock gate per writer group
    clock_gate u_sample_gate (
      .clk         (clk),
      .enable      (sample_enable),
      .test_enable (scan_en),
      .gated_clk   (sample_clock)
    );

    clock_gate u_symbol_gate (
      .clk         (clk),
      .enable      (symbol_enable),
      .test_enable (scan_en),
      .gated_clk   (symbol_clock)
    );

    clock_gate u_dump_gate (
      .clk         (clk),
      .enable      (dump_enable),
      .test_enable (scan_en),
      .gated_clk   (dump_clock)
    );

    clock_gate u_moment_gate (
      .clk         (clk),
      .enable      (moment_enable),
      .test_enable (scan_en),
      .gated_clk   (moment_clock)
    );

    clock_gate u_engine_gate (
      .clk         (clk),
      .enable      (engine_write && engine_antenna == ANTENNA_BITS'(a)),
      .test_enable (scan_en),
      .gated_clk   (engine_clock)
    );

    clock_gate u_weight_gate (
      .clk         (clk),
      .enable      (weight_write && weight_antenna == ANTENNA_BITS'(a)),
      .test_enable (scan_en),
      .gated_clk   (weight_clock)
    );

    // fields of every sample
    always_ff @(posedge sample_clock or negedge rst_n) begin
      if (!rst_n) begin
        stored_carrier_phase <= '0;
        stored_subcarrier_phase <= '0;
        stored_symbol_phase <= '0;
        stored_prompt_i <= '0;
        stored_prompt_q <= '0;
        stored_early <= '0;
        stored_late <= '0;
        stored_transition <= '0;
        stored_transition_hold <= '0;
        stored_gap_count <= '0;
      end else begin
        stored_carrier_phase <= write_carrier_phase & {24{sample_enable}};
        stored_subcarrier_phase <= write_subcarrier_phase & {24{sample_enable}};
        stored_symbol_phase <= write_symbol_phase & {24{sample_enable}};
        stored_prompt_i <= write_prompt_i & {20{sample_enable}};
        stored_prompt_q <= write_prompt_q & {20{sample_enable}};
        stored_early <= write_early & {20{sample_enable}};
        stored_late <= write_late & {20{sample_enable}};
        stored_transition <= write_transition & {20{sample_enable}};
        stored_transition_hold <= write_transition_hold & {20{sample_enable}};
        stored_gap_count <= write_gap_count & {16{sample_enable}};
      end
    end

    // fields of every dump
    always_ff @(posedge symbol_clock or negedge rst_n) begin
      if (!rst_n) begin
        stored_previous_sign <= 1'b0;
        stored_symbol_count <= '0;
        stored_sum_abs <= '0;
        stored_sum_sq <= '0;
        stored_window_count <= '0;
      end else begin
        stored_previous_sign <= write_previous_sign & symbol_enable;
        stored_symbol_count <= write_symbol_count & {16{symbol_enable}};
        stored_sum_abs <= write_sum_abs & {18{symbol_enable}};
        stored_sum_sq <= write_sum_sq & {27{symbol_enable}};
        stored_window_count <= write_window_count & {8{symbol_enable}};
      end
    end

    // dump snapshot
    always_ff @(posedge dump_clock or negedge rst_n) begin
      if (!rst_n) begin
        stored_held_prompt_negative <= 1'b0;
        stored_held_prompt_q <= '0;
        stored_held_early <= '0;
        stored_held_late <= '0;
        stored_held_transition_hold <= '0;
        stored_held_previous_sign <= 1'b0;
        stored_dump_toggle <= 1'b0;
      end else begin
        stored_held_prompt_negative <= dump_prompt_negative & dump_enable;
        stored_held_prompt_q <= dump_prompt_q & {20{dump_enable}};
        stored_held_early <= dump_early & {20{dump_enable}};
        stored_held_late <= dump_late & {20{dump_enable}};
        stored_held_transition_hold <= dump_transition_hold & {20{dump_enable}};
        stored_held_previous_sign <= dump_previous_sign & dump_enable;
        stored_dump_toggle <= dump_toggle_next & dump_enable;
      end
    end

    // moment snapshot
    always_ff @(posedge moment_clock or negedge rst_n) begin
      if (!rst_n) begin
        stored_held_sum_abs <= '0;
        stored_held_sum_sq <= '0;
        stored_moment_toggle <= 1'b0;
      end else begin
        stored_held_sum_abs <= moment_sum_abs & {18{moment_enable}};
        stored_held_sum_sq <= moment_sum_sq & {27{moment_enable}};
        stored_moment_toggle <= moment_toggle_next & moment_enable;
      end
    end

    // loop engine fields
    always_ff @(posedge engine_clock or negedge rst_n) begin
      if (!rst_n) begin
        stored_carrier_freq <= '0;
        stored_subcarrier_freq <= '0;
        stored_symbol_freq <= '0;
        stored_carrier_integ <= '0;
        stored_subcarrier_integ <= '0;
        stored_symbol_integ <= '0;
        stored_done_toggle <= 1'b0;
      end else begin
        stored_carrier_freq <= engine_carrier_freq;
        stored_subcarrier_freq <= engine_subcarrier_freq;
        stored_symbol_freq <= engine_symbol_freq;
        stored_carrier_integ <= engine_carrier_integ;
        stored_subcarrier_integ <= engine_subcarrier_integ;
        stored_symbol_integ <= engine_symbol_integ;
        stored_done_toggle <= engine_done_toggle;
      end
    end

    // combining weight, 16 from reset as the register map states
    always_ff @(posedge weight_clock or negedge rst_n) begin
      if (!rst_n) begin
        stored_weight <= 6'd16;
      end else begin
        stored_weight <= weight_value;
      end
    end

    assign carrier_phase[a] = stored_carrier_phase;
    assign subcarrier_phase[a] = stored_subcarrier_phase;
    assign symbol_phase[a] = stored_symbol_phase;
    assign prompt_i[a] = stored_prompt_i;
    assign prompt_q[a] = stored_prompt_q;
    assign early[a] = stored_early;
    assign late[a] = stored_late;
    assign transition[a] = stored_transition;
    assign transition_hold[a] = stored_transition_hold;
    assign previous_sign[a] = stored_previous_sign;
    assign symbol_count[a] = stored_symbol_count;
    assign sum_abs[a] = stored_sum_abs;
    assign sum_sq[a] = stored_sum_sq;
    assign window_count[a] = stored_window_count;
    assign gap_count[a] = stored_gap_count;
    assign dump_toggle[a] = stored_dump_toggle;
    assign held_prompt_negative[a] = stored_held_prompt_negative;
    assign held_prompt_q[a] = stored_held_prompt_q;
    assign held_early[a] = stored_held_early;
    assign held_late[a] = stored_held_late;
    assign held_transition_hold[a] = stored_held_transition_hold;
    assign held_previous_sign[a] = stored_held_previous_sign;
    assign held_sum_abs[a] = stored_held_sum_abs;
    assign held_sum_sq[a] = stored_held_sum_sq;
    assign moment_toggle[a] = stored_moment_toggle;
    assign carrier_freq[a] = stored_carrier_freq;
    assign subcarrier_freq[a] = stored_subcarrier_freq;
    assign symbol_freq[a] = stored_symbol_freq;
    assign carrier_integ_all[a] = stored_carrier_integ;
    assign subcarrier_integ_all[a] = stored_subcarrier_integ;
    assign symbol_integ_all[a] = stored_symbol_integ;
    assign done_toggle[a] = stored_done_toggle;
    assign weight[a] = stored_weight;
    assign weights[6*a +: 6] = stored_weight;
  end

  // pipeline read, registered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_carrier_phase <= '0;
      read_subcarrier_phase <= '0;
      read_symbol_phase <= '0;
      read_prompt_i <= '0;
      read_prompt_q <= '0;
      read_early <= '0;
      read_late <= '0;
      read_transition <= '0;
      read_transition_hold <= '0;
      read_previous_sign <= 1'b0;
      read_symbol_count <= '0;
      read_sum_abs <= '0;
      read_sum_sq <= '0;
      read_window_count <= '0;
      read_gap_count <= '0;
      read_dump_toggle <= 1'b0;
      read_moment_toggle <= 1'b0;
      read_carrier_freq <= '0;
      read_subcarrier_freq <= '0;
      read_symbol_freq <= '0;
      read_weight <= '0;
    end else begin
      read_carrier_phase <= carrier_phase[read_antenna];
      read_subcarrier_phase <= subcarrier_phase[read_antenna];
      read_symbol_phase <= symbol_phase[read_antenna];
      read_prompt_i <= prompt_i[read_antenna];
      read_prompt_q <= prompt_q[read_antenna];
      read_early <= early[read_antenna];
      read_late <= late[read_antenna];
      read_transition <= transition[read_antenna];
      read_transition_hold <= transition_hold[read_antenna];
      read_previous_sign <= previous_sign[read_antenna];
      read_symbol_count <= symbol_count[read_antenna];
      read_sum_abs <= sum_abs[read_antenna];
      read_sum_sq <= sum_sq[read_antenna];
      read_window_count <= window_count[read_antenna];
      read_gap_count <= gap_count[read_antenna];
      read_dump_toggle <= dump_toggle[read_antenna];
      read_moment_toggle <= moment_toggle[read_antenna];
      read_carrier_freq <= carrier_freq[read_antenna];
      read_subcarrier_freq <= subcarrier_freq[read_antenna];
      read_symbol_freq <= symbol_freq[read_antenna];
      read_weight <= weight[read_antenna];
    end
  end

  // loop engine read
  assign snapshot_prompt_negative = held_prompt_negative[engine_read_antenna];
  assign snapshot_prompt_q = held_prompt_q[engine_read_antenna];
  assign snapshot_early = held_early[engine_read_antenna];
  assign snapshot_late = held_late[engine_read_antenna];
  assign snapshot_transition_hold = held_transition_hold[engine_read_antenna];
  assign snapshot_previous_sign = held_previous_sign[engine_read_antenna];
  assign carrier_integ = carrier_integ_all[engine_read_antenna];
  assign subcarrier_integ = subcarrier_integ_all[engine_read_antenna];
  assign symbol_integ = symbol_integ_all[engine_read_antenna];

  // SNR estimator read
  assign snapshot_sum_abs = held_sum_abs[estimator_read_antenna];
  assign snapshot_sum_sq = held_sum_sq[estimator_read_antenna];

endmodule
