// Registers the sample ports and runs the slot counter. While unlocked, the
// counter walks the antennas for the initialization sweep and locks on the
// first valid in-range sample once RUN is high and the sweep has run 2N
// cycles since the unlock and 2N - 1 since a NOMINAL write. While locked, every cycle issues one slot to the pipeline, with a
// zero sample unless the tag matches the counter, and four in-range mismatches
// in a row resynchronize the counter.
module sample_input #(
  parameter int CONTEXT_COUNT = 8,
  localparam int ANTENNA_BITS = $clog2(CONTEXT_COUNT)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    smp_valid,
  input  logic [3:0]              smp_slot,
  input  logic [11:0]             smp_i,
  input  logic [11:0]             smp_q,
  input  logic                    cfg_run,
  input  logic                    ev_nominal_written,
  input  logic                    ev_shifts_written,
  output logic [ANTENNA_BITS-1:0] read_antenna,
  output logic                    slot_valid,
  output logic [ANTENNA_BITS-1:0] slot_antenna,
  output logic                    slot_accepted,
  output logic                    slot_restart,
  output logic [11:0]             slot_i,
  output logic [11:0]             slot_q,
  output logic                    sweep,
  output logic [ANTENNA_BITS-1:0] sweep_antenna,
  output logic                    sts_locked,
  output logic                    ev_discard,
  output logic                    ev_gap,
  output logic                    ev_resync
);

  localparam logic [ANTENNA_BITS-1:0] LAST_ANTENNA = ANTENNA_BITS'(CONTEXT_COUNT - 1);
  localparam int SETTLE_CYCLES = 2 * CONTEXT_COUNT;
  localparam int SETTLE_BITS = $clog2(SETTLE_CYCLES + 1);
  localparam int FLIGHT_SLOTS = 7;

  logic                    sample_valid;
  logic [3:0]              sample_tag;
  logic [11:0]             sample_i;
  logic [11:0]             sample_q;
  logic                    locked;
  logic [ANTENNA_BITS-1:0] counter;
  logic [1:0]              slip_run;
  logic [SETTLE_BITS-1:0]  settle_count;
  logic                    running;
  logic                    settled;
  logic                    tag_in_range;
  logic [ANTENNA_BITS-1:0] tag_antenna;
  logic                    lock_now;
  logic                    match;
  logic                    bubble;
  logic                    processed;
  logic                    accepted;
  logic                    mismatch;
  logic                    slip_full;
  logic [ANTENNA_BITS-1:0] base_antenna;
  logic [ANTENNA_BITS-1:0] next_counter;

  // input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_tag <= '0;
      sample_i <= '0;
      sample_q <= '0;
    end else begin
      sample_valid <= smp_valid;
      sample_tag <= smp_slot;
      sample_i <= smp_i;
      sample_q <= smp_q;
    end
  end

  // Antennas of the slots issued in the last seven cycles. The context loop
  // takes eight cycles at any context count, and a resynchronization can bring
  // such an antenna back before its write-back.
  logic [ANTENNA_BITS-1:0] flight_antenna [FLIGHT_SLOTS];
  logic [FLIGHT_SLOTS-1:0] flight_valid;

  always_comb begin
    bubble = 1'b0;
    for (int i = 0; i < FLIGHT_SLOTS; i++) begin
      if (flight_valid[i] && flight_antenna[i] == counter) begin
        bubble = 1'b1;
      end
    end
  end

  // slot decisions
  assign running = locked & cfg_run;
  assign settled = settle_count == SETTLE_BITS'(SETTLE_CYCLES);
  assign tag_in_range = sample_tag < 4'(CONTEXT_COUNT);
  assign tag_antenna = sample_tag[ANTENNA_BITS-1:0];
  assign lock_now = !running & cfg_run & settled & sample_valid & tag_in_range;
  assign match = sample_valid & (sample_tag == 4'(counter));
  assign processed = lock_now | (running & !bubble);
  assign accepted = lock_now | (running & !bubble & match);
  assign mismatch = running & sample_valid & tag_in_range & !match;
  assign slip_full = mismatch & (slip_run == 2'd3);
  assign read_antenna = running ? counter : tag_antenna;
  assign sweep = !(running | lock_now);
  assign sweep_antenna = counter;

  // next slot, modulo CONTEXT_COUNT
  assign base_antenna = (lock_now | slip_full) ? tag_antenna : counter;
  assign next_counter = (base_antenna == LAST_ANTENNA) ? '0 : base_antenna + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      counter <= '0;
      slip_run <= '0;
      settle_count <= '0;
      flight_valid <= '0;
      for (int i = 0; i < FLIGHT_SLOTS; i++) begin
        flight_antenna[i] <= '0;
      end
    end else begin
      locked <= cfg_run & (locked | lock_now);
      counter <= next_counter;
      if (!running) begin
        slip_run <= '0;
      end else if (mismatch) begin
        slip_run <= slip_run + 1'b1;
      end else if (match) begin
        slip_run <= '0;
      end
      if (running) begin
        settle_count <= '0;
      end else if (ev_nominal_written) begin
        settle_count <= SETTLE_BITS'(1);
      end else if (!settled) begin
        settle_count <= settle_count + 1'b1;
      end
      flight_valid <= {flight_valid[FLIGHT_SLOTS-2:0], processed};
      flight_antenna[0] <= read_antenna;
      for (int i = 1; i < FLIGHT_SLOTS; i++) begin
        flight_antenna[i] <= flight_antenna[i-1];
      end
    end
  end

  // Moment window restart after a SHIFTS write, taken by each antenna's next
  // slot. The write's own pulse counts for a slot issued in the same cycle.
  logic [CONTEXT_COUNT-1:0] restart_pending;
  logic [CONTEXT_COUNT-1:0] restart_now;
  logic [CONTEXT_COUNT-1:0] restart_taken;

  assign restart_now = restart_pending | {CONTEXT_COUNT{ev_shifts_written}};
  assign restart_taken = processed ? CONTEXT_COUNT'(1) << read_antenna : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_pending <= '0;
    end else begin
      restart_pending <= restart_now & ~restart_taken;
    end
  end

  // slot issued to the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_antenna <= '0;
      slot_accepted <= 1'b0;
      slot_restart <= 1'b0;
      slot_i <= '0;
      slot_q <= '0;
    end else begin
      slot_valid <= processed;
      slot_antenna <= read_antenna;
      slot_accepted <= accepted;
      slot_restart <= restart_now[read_antenna];
      slot_i <= accepted ? sample_i : '0;
      slot_q <= accepted ? sample_q : '0;
    end
  end

  // status events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_discard <= 1'b0;
      ev_gap <= 1'b0;
      ev_resync <= 1'b0;
    end else begin
      ev_discard <= running & sample_valid & !(match & !bubble);
      ev_gap <= running & !bubble & !match;
      ev_resync <= slip_full;
    end
  end

  assign sts_locked = locked;

endmodule
