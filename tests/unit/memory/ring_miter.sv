// Output ring against the reference stage, from reset, on every input
// sequence that the read credits allow
module ring_miter (
    input logic        clk,
    input logic        rst_n,
    input logic        flush,
    input logic        read_capture,
    input logic [31:0] arrival_word,
    input logic        sym_ready
);
    logic valid_reference;
    logic valid_ring;
    logic [15:0] data_reference;
    logic [15:0] data_ring;
    logic [15:0] index_reference;
    logic [15:0] index_ring;
    logic [1:0] count_reference;
    logic [1:0] count_ring;
    logic taken_reference;
    logic taken_ring;
    logic started = 1'b0;

    reference_stage u_reference (
        .clk          (clk),
        .rst_n        (rst_n),
        .flush        (flush),
        .read_capture (read_capture),
        .arrival_word (arrival_word),
        .sym_ready    (sym_ready),
        .sym_valid    (valid_reference),
        .sym_data     (data_reference),
        .sym_index    (index_reference),
        .skid_count   (count_reference),
        .taken        (taken_reference)
    );

    ring_stage u_ring (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .flush        (flush),
        .read_capture (read_capture),
        .arrival_word (arrival_word),
        .sym_ready    (sym_ready),
        .sym_valid    (valid_ring),
        .sym_data     (data_ring),
        .sym_index    (index_ring),
        .skid_count   (count_ring),
        .taken        (taken_ring)
    );

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    // The read credits keep the words on show, waiting and captured to four,
    // which output_buffer asserts in simulation
    always_comb begin
        if (!started) begin
            assume (!rst_n);
        end
        assume (!(read_capture && valid_reference && count_reference == 2'd3));
        if (started) begin
            assert (valid_ring == valid_reference);
            assert (count_ring == count_reference);
            assert (data_ring == data_reference);
            assert (index_ring == index_reference);
            assert (taken_ring == taken_reference);
        end
    end
endmodule
