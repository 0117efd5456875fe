// Output ring stage as tests/unit/memory/ring_extract.py writes it from rtl/output_buffer.sv, with the
// arriving word written one slot too far by hand: a bad input that the ring proof must reject
module ring_stage (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        flush,
    input  logic        read_capture,
    input  logic [31:0] arrival_word,
    input  logic        sym_ready,
    output logic        sym_valid,
    output logic [15:0] sym_data,
    output logic [15:0] sym_index,
    output logic [1:0]  skid_count,
    output logic        taken
);
    localparam int SKID_DEPTH = 3;
    localparam int OUTPUT_SLOTS = SKID_DEPTH + 1;
    logic transfer;
    logic [OUTPUT_SLOTS-1:0][31:0] output_ring;
    logic [1:0] shown_slot;
    logic [3:0][OUTPUT_SLOTS-1:0] shown_select;
    logic [1:0] write_slot;
    logic [31:0] shown_word;
    logic word_waiting;
    logic [1:0] shown_before;
    logic valid_before;
    logic load_if_ready;
    logic load_if_stalled;
    logic load;
    logic take;
    logic skid_pop;
    logic skid_push;
    logic output_busy;
    logic output_clock;
    assign transfer = sym_valid & sym_ready;

    // Output ring
    // sym_data and sym_index show the word at shown_slot, and the skid words
    // wait in the slots after it. A transfer moves the pointer, so sym_ready
    // reaches the pointer and the counters and none of the words. An arriving
    // word is written after the waiting ones whether or not it is shown at
    // once, into a slot that the read credits keep free. Each byte of the
    // outputs has its own one-hot copy of the pointer, which keeps the path
    // to the ports at one select level.
    assign take = transfer | !sym_valid;
    assign word_waiting = read_capture | (skid_count != 2'd0);
    assign skid_pop = take & (skid_count != 2'd0);
    assign skid_push = read_capture & !(take & (skid_count == 2'd0));
    assign write_slot = shown_slot + 2'd1 + skid_count;

    // The pointer's load for sym_ready high and low, from registered state
    assign load_if_ready = word_waiting;
    assign load_if_stalled = word_waiting & !sym_valid;
    assign load = sym_ready ? load_if_ready : load_if_stalled;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sym_valid <= 1'b0;
            skid_count <= 2'd0;
            shown_slot <= 2'd0;
            shown_select <= {4{OUTPUT_SLOTS'(1)}};
        end else if (flush) begin
            sym_valid <= 1'b0;
            skid_count <= 2'd0;
        end else begin
            if (take) begin
                sym_valid <= word_waiting;
            end
            skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
            if (load) begin
                shown_slot <= shown_slot + 2'd1;
                for (int lane = 0; lane < 4; lane++) begin
                    shown_select[lane] <= {shown_select[lane][OUTPUT_SLOTS-2:0], shown_select[lane][OUTPUT_SLOTS-1]};
                end
            end
        end
    end

    assign output_busy = read_capture;

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (output_busy),
        .test_enable (scan_en),
        .gated_clk   (output_clock)
    );

    always_ff @(posedge output_clock or negedge rst_n) begin
        if (!rst_n) begin
            output_ring <= '0;
        end else if (read_capture) begin
            output_ring[write_slot + 2'd1] <= arrival_word;
        end
    end

    // AND-OR select, one-hot so no slot takes priority
    always_comb begin
        shown_word = '0;
        for (int lane = 0; lane < 4; lane++) begin
            for (int slot = 0; slot < OUTPUT_SLOTS; slot++) begin
                shown_word[8*lane +: 8] |= {8{shown_select[lane][slot]}} & output_ring[slot][8*lane +: 8];
            end
        end
    end

    assign sym_index = shown_word[31:16];
    assign sym_data = shown_word[15:0];

    // A transfer, read back a cycle later from the pointer and the valid flag
    // against their values before it. The counters take it from here rather
    // than from a flop behind sym_ready, whose short path from the port was
    // the one that hold repair padded.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shown_before <= 2'd0;
            valid_before <= 1'b0;
        end else begin
            shown_before <= shown_slot;
            valid_before <= sym_valid & !flush;
        end
    end

    assign taken = valid_before & ((shown_slot != shown_before) | !sym_valid);

endmodule
