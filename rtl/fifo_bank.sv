// Per-antenna symbol FIFOs, one two-port SRAM each.
// A dump's word is registered on arrival, filtered in the next cycle against
// the active set, k and the FIFO's last index, and written one cycle later.
// A word that meets a FIFO holding 256 words is dropped and counted with the
// late ones. Each FIFO also remembers whether its antenna's last word was
// dropped for its index, which tells the alignment that the antenna lags, and
// whether that word lay 256 or more indices past k, which tells it that the
// antenna leads by more than its FIFO can hold.
// Port B keeps the oldest word in a head register, loaded from the capture
// flops next to the macro, and a pop issues the next read in the same cycle.
// Each FIFO has three clock gates. The write side opens on an arriving word,
// a pending write or a flush, the read side on an arriving word, a head that
// matches k, a read to issue or in flight, or a flush, and the head only when
// a read is captured. The arrival and write data words are gated by their
// valid bits.
module fifo_bank #(
    parameter int CONTEXT_COUNT = 8,
    parameter int ANTENNA_BITS = $clog2(CONTEXT_COUNT),
    parameter int GROUP_SPLIT = 5
) (
    input  logic                           clk,
    input  logic                           rst_n,
    input  logic                           scan_en,

    input  logic                           cfg_run,
    input  logic [CONTEXT_COUNT-1:0]       cfg_active,
    input  logic                           sts_locked,
    input  logic                           bist_hold,

    input  logic                           sym_wr_valid,
    input  logic [ANTENNA_BITS-1:0]        sym_wr_antenna,
    input  logic [31:0]                    sym_wr_word,

    input  logic [15:0]                    read_index,
    input  logic                           restart,
    input  logic [CONTEXT_COUNT-1:0]       pop,

    output logic [CONTEXT_COUNT-1:0]       head_valid,
    output logic [CONTEXT_COUNT-1:0][31:0] head_word,
    output logic [CONTEXT_COUNT-1:0]       fifo_empty,
    output logic [CONTEXT_COUNT-1:0]       fifo_full,
    output logic [CONTEXT_COUNT-1:0]       fifo_lagging,
    output logic [CONTEXT_COUNT-1:0]       fifo_far_ahead,
    output logic                           restart_load,
    output logic [15:0]                    restart_index,
    output logic                           ev_late,

    input  logic                           bist_mode,
    input  logic                           bist_access,
    input  logic                           bist_write,
    input  logic                           bist_port,
    input  logic                           bist_group,
    input  logic [7:0]                     bist_address,
    input  logic                           bist_data,
    input  logic                           bist_clear,
    output logic [CONTEXT_COUNT-1:0]       bist_fail_map
);

    logic incoming_valid;
    logic [ANTENNA_BITS-1:0] incoming_antenna;
    logic [31:0] incoming_word;
    logic [15:0] word_index;
    logic [15:0] selected_last_index;
    logic selected_has_written;
    logic selected_active;
    logic selected_at_limit;
    logic writable;
    logic [15:0] index_distance;
    logic index_allowed;
    logic index_far_ahead;
    logic order_allowed;
    logic late;

    logic [CONTEXT_COUNT-1:0] flush;
    logic [CONTEXT_COUNT-1:0] arriving;
    logic [CONTEXT_COUNT-1:0] accept;
    logic [CONTEXT_COUNT-1:0] at_limit;
    logic [CONTEXT_COUNT-1:0] has_written;
    logic [CONTEXT_COUNT-1:0][15:0] last_index;
    logic [31:0] write_data;
    logic incoming_clock;
    logic write_data_clock;

    // Serial-number order of 16-bit indices
    function automatic logic past(input logic [15:0] index, input logic [15:0] reference);
        past = (index != reference) && (16'(index - reference) < 16'h8000);
    endfunction

    // Arrival register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            incoming_valid <= 1'b0;
            incoming_antenna <= '0;
        end else begin
            incoming_valid <= sym_wr_valid;
            incoming_antenna <= sym_wr_antenna;
        end
    end

    clock_gate u_incoming_gate (
        .clk         (clk),
        .enable      (sym_wr_valid),
        .test_enable (scan_en),
        .gated_clk   (incoming_clock)
    );

    always_ff @(posedge incoming_clock) begin
        incoming_word <= sym_wr_word;
    end

    // Write filter
    assign word_index = incoming_word[25:10];
    assign selected_last_index = last_index[incoming_antenna];
    assign selected_has_written = has_written[incoming_antenna];
    assign selected_active = cfg_active[incoming_antenna];
    assign selected_at_limit = at_limit[incoming_antenna];
    assign writable = incoming_valid & cfg_run & sts_locked & !bist_hold & selected_active;
    assign index_distance = word_index - read_index;
    assign index_allowed = !index_distance[15];
    // Beyond what a FIFO holding k can hold: k + 256 to k + 32767
    assign index_far_ahead = index_allowed & (index_distance[14:8] != '0);
    assign order_allowed = !selected_has_written | past(word_index, selected_last_index);
    assign late = writable & (selected_at_limit | (!restart & !(index_allowed & order_allowed)));
    assign restart_load = writable & restart;
    assign restart_index = word_index;

    clock_gate u_write_data_gate (
        .clk         (clk),
        .enable      (incoming_valid),
        .test_enable (scan_en),
        .gated_clk   (write_data_clock)
    );

    always_ff @(posedge write_data_clock) begin
        write_data <= incoming_word;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ev_late <= 1'b0;
        end else begin
            ev_late <= late;
        end
    end

    for (genvar a = 0; a < CONTEXT_COUNT; a++) begin : g_fifo
        localparam logic GROUP = a >= GROUP_SPLIT;

        logic request;
        logic written;
        logic behind;
        logic far_ahead;
        logic [15:0] last;
        logic loaded;
        logic [31:0] head;
        logic [8:0] write_pointer;
        logic [8:0] read_pointer;
        logic [8:0] count;
        logic [8:0] count_up;
        logic [8:0] count_down;
        logic unread;
        logic slot_free;
        logic issue;
        logic read_return;
        logic read_capture;
        logic [31:0] b_read_data;
        logic [31:0] a_read_data;
        logic head_match;
        logic write_busy;
        logic read_busy;
        logic write_clock;
        logic read_clock;
        logic head_clock;

        logic sram_bist_enable;
        logic sram_bist_a_select;
        logic sram_bist_b_select;
        logic sram_bist_write;
        logic sram_bist_read;
        logic [7:0] sram_bist_address;
        logic sram_bist_data;

        assign flush[a] = !cfg_run | bist_hold | !cfg_active[a];
        assign arriving[a] = incoming_valid & (incoming_antenna == ANTENNA_BITS'(a));
        assign accept[a] = arriving[a] & writable & !at_limit[a] & (restart | (index_allowed & order_allowed));

        // Gate enables. The pop is decided too late for an enable, so the read
        // side opens on the registered head matching k, which every pop needs.
        assign unread = write_pointer != read_pointer;
        assign head_match = loaded & (head[25:10] == read_index);
        assign write_busy = arriving[a] | request | flush[a];
        assign read_busy = arriving[a] | head_match | (unread & !loaded) | read_return | read_capture | flush[a];

        clock_gate u_write_gate (
            .clk         (clk),
            .enable      (write_busy),
            .test_enable (scan_en),
            .gated_clk   (write_clock)
        );

        clock_gate u_read_gate (
            .clk         (clk),
            .enable      (read_busy),
            .test_enable (scan_en),
            .gated_clk   (read_clock)
        );

        clock_gate u_head_gate (
            .clk         (clk),
            .enable      (read_capture),
            .test_enable (scan_en),
            .gated_clk   (head_clock)
        );

        // Write side
        always_ff @(posedge write_clock or negedge rst_n) begin
            if (!rst_n) begin
                request <= 1'b0;
                write_pointer <= 9'd0;
                written <= 1'b0;
                behind <= 1'b0;
                far_ahead <= 1'b0;
                last <= 16'd0;
            end else if (flush[a]) begin
                request <= 1'b0;
                write_pointer <= 9'd0;
                written <= 1'b0;
                behind <= 1'b0;
                far_ahead <= 1'b0;
            end else begin
                request <= accept[a];
                if (request) begin
                    write_pointer <= write_pointer + 9'd1;
                end
                if (accept[a]) begin
                    written <= 1'b1;
                    last <= word_index;
                end
                if (arriving[a] & writable) begin
                    behind <= !restart & !(index_allowed & order_allowed);
                    far_ahead <= !restart & index_far_ahead;
                end
            end
        end

        assign has_written[a] = written;
        assign last_index[a] = last;
        assign fifo_lagging[a] = behind;
        assign fifo_far_ahead[a] = far_ahead;

        // Words held. A write counts as pending from the filter cycle, one
        // cycle after its request, so that the pipeline's long wires stay off
        // the alignment's decision path.
        assign count_up = count + 9'd1;
        assign count_down = count - 9'd1;

        // The accept and the pop both come late, so they only select between
        // sums taken from the count alone.
        always_ff @(posedge read_clock or negedge rst_n) begin
            if (!rst_n) begin
                count <= 9'd0;
            end else if (flush[a]) begin
                count <= 9'd0;
            end else if (pop[a]) begin
                count <= accept[a] ? count : count_down;
            end else begin
                count <= accept[a] ? count_up : count;
            end
        end

        // The write filter keeps the count at 256 or less, so bit 8 marks a
        // FIFO that takes no more words.
        assign at_limit[a] = count[8];
        assign fifo_empty[a] = (count == 9'd0) & !arriving[a];
        // count + arriving >= 255, with the arrival as the last select
        assign fifo_full[a] = arriving[a] ? (count >= 9'd254) & (count != 9'd511) : (count >= 9'd255);

        // Read side: one word in flight or in the head at a time
        assign slot_free = !loaded & !read_return & !read_capture;
        assign issue = unread & !flush[a] & (slot_free | pop[a]);

        always_ff @(posedge read_clock or negedge rst_n) begin
            if (!rst_n) begin
                read_pointer <= 9'd0;
                read_return <= 1'b0;
                read_capture <= 1'b0;
                loaded <= 1'b0;
            end else if (flush[a]) begin
                read_pointer <= 9'd0;
                read_return <= 1'b0;
                read_capture <= 1'b0;
                loaded <= 1'b0;
            end else begin
                if (issue) begin
                    read_pointer <= read_pointer + 9'd1;
                end
                read_return <= issue;
                read_capture <= read_return;
                if (read_capture) begin
                    loaded <= 1'b1;
                end else if (pop[a]) begin
                    loaded <= 1'b0;
                end
            end
        end

        always_ff @(posedge head_clock) begin
            head <= b_read_data;
        end

        assign head_valid[a] = loaded;
        assign head_word[a] = head;

        sram_2p_256x32 u_ram (
            .clk           (clk),
            .rst_n         (rst_n),
            .scan_en       (scan_en),
            .a_write       (request & !bist_hold),
            .a_address     (write_pointer[7:0]),
            .a_data        (write_data),
            .b_read        (issue),
            .b_address     (read_pointer[7:0]),
            .bist_enable   (sram_bist_enable),
            .bist_a_select (sram_bist_a_select),
            .bist_b_select (sram_bist_b_select),
            .bist_write    (sram_bist_write),
            .bist_read     (sram_bist_read),
            .bist_address  (sram_bist_address),
            .bist_data     (sram_bist_data),
            .a_read_data   (a_read_data),
            .b_read_data   (b_read_data)
        );

        mbist_collar u_collar (
            .clk                (clk),
            .rst_n              (rst_n),
            .scan_en            (scan_en),
            .bist_mode          (bist_mode),
            .bist_access        (bist_access),
            .bist_write         (bist_write),
            .bist_port          (bist_port),
            .bist_select        (bist_group == GROUP),
            .bist_address       (bist_address),
            .bist_data          (bist_data),
            .bist_clear         (bist_clear),
            .sram_bist_enable   (sram_bist_enable),
            .sram_bist_a_select (sram_bist_a_select),
            .sram_bist_b_select (sram_bist_b_select),
            .sram_bist_write    (sram_bist_write),
            .sram_bist_read     (sram_bist_read),
            .sram_bist_address  (sram_bist_address),
            .sram_bist_data     (sram_bist_data),
            .a_read_data        (a_read_data),
            .b_read_data        (b_read_data),
            .fail               (bist_fail_map[a])
        );

        // The write filter keeps every FIFO within its 256 words.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
            end else if (rst_n) begin
                assert (count <= 9'd256)
                    else $error("fifo_bank: FIFO %0d holds %0d words", a, count);
                assert (!(pop[a] && !loaded))
                    else $error("fifo_bank: FIFO %0d popped without a head", a);
            end
        end
    end

endmodule
