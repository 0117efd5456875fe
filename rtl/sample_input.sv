// Registers the sample ports and runs the slot counter. While unlocked, the
// counter walks the antennas for the initialization sweep; the first valid
// sample with RUN high and a tag below CONTEXT_COUNT locks it. While locked,
// every cycle issues one slot to the pipeline, with the registered sample if
// its tag matches the counter and a zero sample otherwise, and four
// consecutive in-range mismatches resynchronize the counter to the tag.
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
  output logic [ANTENNA_BITS-1:0] read_antenna,
  output logic                    slot_valid,
  output logic [ANTENNA_BITS-1:0] slot_antenna,
  output logic                    slot_accepted,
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

  logic                    sample_valid;
  logic [3:0]              sample_tag;
  logic [11:0]             sample_i;
  logic [11:0]             sample_q;
  logic                    locked;
  logic [ANTENNA_BITS-1:0] counter;
  logic [1:0]              slip_run;
  logic                    running;
  logic                    processing;
  logic                    tag_in_range;
  logic [ANTENNA_BITS-1:0] tag_antenna;
  logic                    lock_now;
  logic                    match;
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

  // slot decisions
  assign running = locked & cfg_run;
  assign tag_in_range = sample_tag < 4'(CONTEXT_COUNT);
  assign tag_antenna = sample_tag[ANTENNA_BITS-1:0];
  assign lock_now = !running & cfg_run & sample_valid & tag_in_range;
  assign match = sample_valid & (sample_tag == 4'(counter));
  assign accepted = lock_now | (running & match);
  assign mismatch = running & sample_valid & tag_in_range & !match;
  assign slip_full = mismatch & (slip_run == 2'd3);
  assign processing = running | lock_now;
  assign read_antenna = running ? counter : tag_antenna;
  assign sweep = !processing;
  assign sweep_antenna = counter;

  // next slot, modulo CONTEXT_COUNT
  assign base_antenna = (lock_now | slip_full) ? tag_antenna : counter;
  assign next_counter = (base_antenna == LAST_ANTENNA) ? '0 : base_antenna + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      counter <= '0;
      slip_run <= '0;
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
    end
  end

  // slot issued to the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_antenna <= '0;
      slot_accepted <= 1'b0;
      slot_i <= '0;
      slot_q <= '0;
    end else begin
      slot_valid <= processing;
      slot_antenna <= read_antenna;
      slot_accepted <= accepted;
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
      ev_discard <= running & sample_valid & !match;
      ev_gap <= running & !match;
      ev_resync <= slip_full;
    end
  end

  assign sts_locked = locked;

endmodule
