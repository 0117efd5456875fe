// 512-word result ring in two SRAMs with a valid/ready output stage.
// A word is reserved when it is combined and freed when the decoder takes it,
// so a result in flight always finds room. Up to four words sit in the output
// ring (the word on show and three behind it) and the read pipeline, so the
// buffer delivers one word per cycle without sym_ready starting any read.
// The pointers and fill level are clocked through a gate opened by a result,
// a read issue, a freed word or a flush, and the output ring through one
// opened by a captured read.
module output_buffer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        cfg_run,
    input  logic        bist_hold,

    input  logic        combine,
    output logic        room,

    input  logic        result_valid,
    input  logic [15:0] result_index,
    input  logic [15:0] result_data,

    input  logic        sym_ready,
    output logic        sym_valid,
    output logic [15:0] sym_data,
    output logic [15:0] sym_index,

    output logic [9:0]  sts_out_level,

    input  logic        bist_mode,
    input  logic        bist_access,
    input  logic        bist_write,
    input  logic        bist_port,
    input  logic        bist_group,
    input  logic [7:0]  bist_address,
    input  logic        bist_data,
    input  logic        bist_clear,
    output logic [1:0]  bist_fail_map
);

    localparam int SKID_DEPTH = 3;
    localparam int OUTPUT_SLOTS = SKID_DEPTH + 1;
    localparam int READ_CREDITS = SKID_DEPTH + 1;

    logic flush;
    logic write;
    logic transfer;
    logic taken;
    logic [9:0] reserved;
    logic [9:0] stored;
    logic [9:0] write_pointer;
    logic [9:0] read_pointer;

    logic unread;
    logic [2:0] outstanding;
    logic issue;
    logic read_return;
    logic read_capture;
    logic return_bank;
    logic capture_bank;
    logic [31:0] arrival_word;

    logic [1:0][31:0] b_read_data;
    logic [OUTPUT_SLOTS-1:0][31:0] output_ring;
    logic [1:0] shown_slot;
    logic [3:0][OUTPUT_SLOTS-1:0] shown_select;
    logic [1:0] write_slot;
    logic [31:0] shown_word;
    logic [1:0] skid_count;
    logic word_waiting;
    logic [1:0] shown_before;
    logic valid_before;
    logic load_if_ready;
    logic load_if_stalled;
    logic load;
    logic take;
    logic skid_pop;
    logic skid_push;

    logic ring_busy;
    logic output_busy;
    logic ring_clock;
    logic output_clock;

    assign flush = !cfg_run | bist_hold;
    assign write = result_valid & !flush;
    assign transfer = sym_valid & sym_ready;

    // Reservation and fill level. A transfer frees its word one cycle later,
    // which keeps sym_ready out of the counters. The reservation follows the
    // alignment's late combine, so it stays on the free clock.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reserved <= 10'd0;
        end else if (flush) begin
            reserved <= 10'd0;
        end else begin
            reserved <= reserved + 10'(combine) - 10'(taken);
        end
    end

    // Ring clock gate
    assign ring_busy = result_valid | issue | taken | flush;

    clock_gate u_ring_gate (
        .clk         (clk),
        .enable      (ring_busy),
        .test_enable (scan_en),
        .gated_clk   (ring_clock)
    );

    always_ff @(posedge ring_clock or negedge rst_n) begin
        if (!rst_n) begin
            stored <= 10'd0;
        end else if (flush) begin
            stored <= 10'd0;
        end else begin
            stored <= stored + 10'(write) - 10'(taken);
        end
    end

    assign room = !reserved[9];
    assign sts_out_level = stored;

    // Pointers
    always_ff @(posedge ring_clock or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 10'd0;
            read_pointer <= 10'd0;
        end else if (flush) begin
            write_pointer <= 10'd0;
            read_pointer <= 10'd0;
        end else begin
            if (write) begin
                write_pointer <= write_pointer + 10'd1;
            end
            if (issue) begin
                read_pointer <= read_pointer + 10'd1;
            end
        end
    end

    // Read issue from registered state only
    assign unread = write_pointer != read_pointer;
    assign outstanding = 3'(sym_valid) + 3'(skid_count) + 3'(read_return) + 3'(read_capture);
    assign issue = unread & !flush & (outstanding < 3'(READ_CREDITS));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_return <= 1'b0;
            read_capture <= 1'b0;
            return_bank <= 1'b0;
            capture_bank <= 1'b0;
        end else if (flush) begin
            read_return <= 1'b0;
            read_capture <= 1'b0;
        end else begin
            read_return <= issue;
            read_capture <= read_return;
            return_bank <= read_pointer[8];
            capture_bank <= return_bank;
        end
    end

    assign arrival_word = b_read_data[capture_bank];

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
            output_ring[write_slot] <= arrival_word;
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

    // Macros
    for (genvar b = 0; b < 2; b++) begin : g_bank
        logic [31:0] a_read_data;

        logic sram_bist_enable;
        logic sram_bist_a_select;
        logic sram_bist_b_select;
        logic sram_bist_write;
        logic sram_bist_read;
        logic [7:0] sram_bist_address;
        logic sram_bist_data;

        sram_2p_256x32 u_ram (
            .clk           (clk),
            .rst_n         (rst_n),
            .scan_en       (scan_en),
            .a_write       (write & (write_pointer[8] == 1'(b))),
            .a_address     (write_pointer[7:0]),
            .a_data        ({result_index, result_data}),
            .b_read        (issue & (read_pointer[8] == 1'(b))),
            .b_address     (read_pointer[7:0]),
            .bist_enable   (sram_bist_enable),
            .bist_a_select (sram_bist_a_select),
            .bist_b_select (sram_bist_b_select),
            .bist_write    (sram_bist_write),
            .bist_read     (sram_bist_read),
            .bist_address  (sram_bist_address),
            .bist_data     (sram_bist_data),
            .a_read_data   (a_read_data),
            .b_read_data   (b_read_data[b])
        );

        mbist_collar u_collar (
            .clk                (clk),
            .rst_n              (rst_n),
            .scan_en            (scan_en),
            .bist_mode          (bist_mode),
            .bist_access        (bist_access),
            .bist_write         (bist_write),
            .bist_port          (bist_port),
            .bist_select        (bist_group),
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
            .b_read_data        (b_read_data[b]),
            .fail               (bist_fail_map[b])
        );
    end

    // Reservation keeps the ring from overrunning.
    // The synchronized reset is unknown for its first edges in a four-state
    // start, so the checks wait until it is known to be released.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
        end else if (rst_n) begin
            assert (!(skid_push && !skid_pop && skid_count == 2'(SKID_DEPTH)))
                else $error("output_buffer: skid buffer overrun");
            assert (!(read_capture && sym_valid && write_slot == shown_slot))
                else $error("output_buffer: arriving word over the shown one");
            for (int lane = 0; lane < 4; lane++) begin
                assert (shown_select[lane] == OUTPUT_SLOTS'(1) << shown_slot)
                    else $error("output_buffer: byte %0d shows another slot", lane);
            end
            assert (!(write && (write_pointer - read_pointer) >= 10'd512))
                else $error("output_buffer: write into a full ring");
            assert (!(combine && reserved[9]))
                else $error("output_buffer: combine without room");
        end
    end

endmodule
