// 512-word result ring in two SRAMs with a valid/ready output stage.
// A word is reserved when it is combined and freed when the decoder takes it,
// so a result in flight always finds room. Up to four words sit in the output
// register, a three-word skid buffer and the read pipeline, so the buffer
// delivers one word per cycle without sym_ready starting any read.
// The pointers and fill level are clocked through a gate opened by a result,
// a read issue, a freed word or a flush, and the output register and skid
// buffer through one opened by a captured read or a non-empty skid buffer.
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
    logic [SKID_DEPTH-1:0][31:0] skid;
    logic [1:0] skid_count;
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
            taken <= 1'b0;
            reserved <= 10'd0;
        end else if (flush) begin
            taken <= 1'b0;
            reserved <= 10'd0;
        end else begin
            taken <= transfer;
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

    // Output register and skid buffer
    assign take = transfer | !sym_valid;
    assign skid_pop = take & (skid_count != 2'd0);
    assign skid_push = read_capture & !(take & (skid_count == 2'd0));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sym_valid <= 1'b0;
            skid_count <= 2'd0;
        end else if (flush) begin
            sym_valid <= 1'b0;
            skid_count <= 2'd0;
        end else begin
            if (skid_pop) begin
                sym_valid <= 1'b1;
            end else if (take) begin
                sym_valid <= read_capture;
            end
            skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
        end
    end

    // The output words move only on a captured read or a skid pop, and a pop
    // needs a non-empty skid buffer, so sym_ready stays out of the enable.
    assign output_busy = read_capture | (skid_count != 2'd0);

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (output_busy),
        .test_enable (scan_en),
        .gated_clk   (output_clock)
    );

    always_ff @(posedge output_clock or negedge rst_n) begin
        if (!rst_n) begin
            sym_data <= 16'd0;
            sym_index <= 16'd0;
        end else if (!flush) begin
            if (skid_pop) begin
                sym_index <= skid[0][31:16];
                sym_data <= skid[0][15:0];
            end else if (take && read_capture) begin
                sym_index <= arrival_word[31:16];
                sym_data <= arrival_word[15:0];
            end
        end
    end

    always_ff @(posedge output_clock) begin
        for (int i = 0; i < SKID_DEPTH; i++) begin
            if (skid_pop) begin
                if (skid_push && 2'(i) == skid_count - 2'd1) begin
                    skid[i] <= arrival_word;
                end else if (i + 1 < SKID_DEPTH) begin
                    skid[i] <= skid[i + 1];
                end
            end else if (skid_push && 2'(i) == skid_count) begin
                skid[i] <= arrival_word;
            end
        end
    end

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
            assert (!(write && (write_pointer - read_pointer) >= 10'd512))
                else $error("output_buffer: write into a full ring");
            assert (!(combine && reserved[9]))
                else $error("output_buffer: combine without room");
        end
    end

endmodule
