// Read index k, its restart flag, and the combine, skip or discard decision.
// The alignment acts only when every active FIFO is settled and ready, and
// after a restart the first word written loads k. Because the write filter
// keeps every stored index at or past k, the heads are compared with k for
// equality only, which keeps the path to the pops and the next port B reads
// short. The full serial-number order is left to an assertion.
// A steady FIFO (active, its antenna not lagging) that is full with its head
// at k puts the array under pressure, which readies a lagging antenna's empty
// FIFO and lets a full output buffer discard, unless its antenna's last word
// lay beyond a FIFO's capacity past k and some steady FIFO still has room:
// such a FIFO stays full with its head at k while k passes its stored words,
// and a discard for it would lose symbols that the others can still hold.
// Any empty FIFO is ready only
// when most steady FIFOs are full, so one antenna that leads never moves k
// past the words that the others are about to deliver, and one that runs
// slow cannot hold them back. Both are taken from the cycle before, which
// keeps the head compare and the count off the ready terms, and a change of
// the active set cancels them for that cycle.
module alignment #(
    parameter int CONTEXT_COUNT = 8
) (
    input  logic                           clk,
    input  logic                           rst_n,

    input  logic                           cfg_run,
    input  logic [CONTEXT_COUNT-1:0]       cfg_active,
    input  logic                           sts_locked,
    input  logic                           bist_hold,

    input  logic [CONTEXT_COUNT-1:0]       head_valid,
    input  logic [CONTEXT_COUNT-1:0][31:0] head_word,
    input  logic [CONTEXT_COUNT-1:0]       fifo_empty,
    input  logic [CONTEXT_COUNT-1:0]       fifo_full,
    input  logic [CONTEXT_COUNT-1:0]       fifo_lagging,
    input  logic [CONTEXT_COUNT-1:0]       fifo_far_ahead,
    input  logic                           room,
    input  logic                           restart_load,
    input  logic [15:0]                    restart_index,

    output logic [CONTEXT_COUNT-1:0]       pop,
    output logic                           combine,
    output logic [CONTEXT_COUNT-1:0]       combine_mask,
    output logic [15:0]                    read_index,
    output logic                           restart,

    output logic                           ev_lost,
    output logic [15:0]                    sts_read_index
);

    localparam int COUNT_BITS = $clog2(CONTEXT_COUNT + 1);

    logic enable;
    logic pressure;
    logic most_pressure;
    logic every_full;
    logic full_at_k;
    logic full_at_k_held;
    logic most_full;
    logic most_full_held;
    logic [CONTEXT_COUNT-1:0] active_held;
    logic [CONTEXT_COUNT-1:0] steady;
    logic [COUNT_BITS-1:0] steady_count;
    logic [COUNT_BITS-1:0] full_count;
    logic [CONTEXT_COUNT-1:0] equal;
    logic [CONTEXT_COUNT-1:0] ready;
    logic any_equal;
    logic act;
    logic skip;
    logic discard;
    logic advance;

    assign enable = cfg_run & !bist_hold & !restart;

    // Heads against k
    for (genvar a = 0; a < CONTEXT_COUNT; a++) begin : g_compare
        assign equal[a] = cfg_active[a] & head_valid[a] & (head_word[a][25:10] == read_index);
        assign ready[a] = !cfg_active[a] | head_valid[a] | (fifo_empty[a] & (most_pressure | (pressure & fifo_lagging[a])));
    end

    // Pressure: a steady FIFO full at k, far ahead only once every steady FIFO
    // is full, or more than half of the steady FIFOs full
    assign steady = cfg_active & ~fifo_lagging;
    assign every_full = &(fifo_full | ~steady);
    assign full_at_k = |(steady & (~fifo_far_ahead | {CONTEXT_COUNT{every_full}}) & equal & fifo_full);

    always_comb begin
        steady_count = '0;
        full_count = '0;
        for (int a = 0; a < CONTEXT_COUNT; a++) begin
            steady_count = steady_count + COUNT_BITS'(steady[a]);
            full_count = full_count + COUNT_BITS'(steady[a] && fifo_full[a]);
        end
    end

    assign most_full = {full_count, 1'b0} > {1'b0, steady_count};
    assign pressure = full_at_k_held & (active_held == cfg_active);
    assign most_pressure = most_full_held & (active_held == cfg_active);

    // Decision
    assign any_equal = |equal;
    assign act = enable & (|cfg_active) & (&ready);
    assign combine = act & room & any_equal;
    assign skip = act & room & !any_equal;
    assign discard = act & !room & pressure;
    assign advance = combine | skip | discard;
    assign pop = equal & {CONTEXT_COUNT{combine | discard}};
    assign combine_mask = equal & {CONTEXT_COUNT{combine}};

    // Read index and restart flag
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_index <= 16'd0;
            restart <= 1'b1;
            full_at_k_held <= 1'b0;
            most_full_held <= 1'b0;
            active_held <= '0;
            ev_lost <= 1'b0;
        end else begin
            if (!cfg_run) begin
                read_index <= 16'd0;
            end else if (restart_load) begin
                read_index <= restart_index;
            end else if (advance) begin
                read_index <= read_index + 16'd1;
            end

            if (!cfg_run || !sts_locked || bist_hold || cfg_active == '0) begin
                restart <= 1'b1;
            end else if (restart_load) begin
                restart <= 1'b0;
            end

            full_at_k_held <= full_at_k;
            most_full_held <= most_full;
            active_held <= cfg_active;
            ev_lost <= discard;
        end
    end

    assign sts_read_index = read_index;

    // No FIFO head may be behind k.
    function automatic logic behind(input logic [15:0] index, input logic [15:0] reference);
        behind = 16'(index - reference) >= 16'h8000;
    endfunction

    // The synchronized reset is unknown for its first edges in a four-state
    // start, so the checks wait until it is known to be released.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
        end else if (rst_n) begin
            for (int a = 0; a < CONTEXT_COUNT; a++) begin
                assert (!(cfg_active[a] && head_valid[a] && behind(head_word[a][25:10], read_index)))
                    else $error("alignment: FIFO %0d head index %0d is behind k = %0d", a, head_word[a][25:10], read_index);
            end
        end
    end

endmodule
