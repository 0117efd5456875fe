// Memory side of mikulov_ssc, wired as the top level wires it
module memory_side (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        cfg_run,
    input  logic [7:0]  cfg_active,
    input  logic [1:0]  cfg_comb_shift,
    input  logic        sts_locked,

    input  logic        sym_wr_valid,
    input  logic [2:0]  sym_wr_antenna,
    input  logic [31:0] sym_wr_word,

    input  logic        sym_ready,
    output logic        sym_valid,
    output logic [15:0] sym_data,
    output logic [15:0] sym_index,

    input  logic        bist_en,
    output logic        bist_done,
    output logic        bist_fail,

    output logic        ev_lost,
    output logic        ev_late,
    output logic [15:0] sts_read_index,
    output logic [9:0]  sts_out_level,
    output logic        sts_bist_done,
    output logic        sts_bist_fail,
    output logic [9:0]  sts_bist_fail_map
);

    logic bist_hold;
    logic bist_mode;
    logic bist_access;
    logic bist_write;
    logic bist_port;
    logic bist_group;
    logic [7:0] bist_address;
    logic bist_data;
    logic bist_clear;
    logic [7:0] fifo_fail_map;
    logic [1:0] output_fail_map;

    logic [7:0] head_valid;
    logic [7:0][31:0] head_word;
    logic [7:0] fifo_empty;
    logic [7:0] fifo_full;
    logic [7:0] fifo_lagging;
    logic [7:0] fifo_far_ahead;
    logic [7:0] pop;
    logic combine;
    logic [7:0] combine_mask;
    logic [15:0] read_index;
    logic restart;
    logic restart_load;
    logic [15:0] restart_index;
    logic room;

    logic result_valid;
    logic [15:0] result_index;
    logic [15:0] result_data;

    fifo_bank u_fifos (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .cfg_run         (cfg_run),
        .cfg_active      (cfg_active),
        .sts_locked      (sts_locked),
        .bist_hold       (bist_hold),
        .sym_wr_valid    (sym_wr_valid),
        .sym_wr_antenna  (sym_wr_antenna),
        .sym_wr_word     (sym_wr_word),
        .read_index      (read_index),
        .restart         (restart),
        .pop             (pop),
        .head_valid      (head_valid),
        .head_word       (head_word),
        .fifo_empty      (fifo_empty),
        .fifo_full       (fifo_full),
        .fifo_lagging    (fifo_lagging),
        .fifo_far_ahead  (fifo_far_ahead),
        .restart_load    (restart_load),
        .restart_index   (restart_index),
        .ev_late         (ev_late),
        .bist_mode       (bist_mode),
        .bist_access     (bist_access),
        .bist_write      (bist_write),
        .bist_port       (bist_port),
        .bist_group      (bist_group),
        .bist_address    (bist_address),
        .bist_data       (bist_data),
        .bist_clear      (bist_clear),
        .bist_fail_map   (fifo_fail_map)
    );

    alignment u_align (
        .clk             (clk),
        .rst_n           (rst_n),
        .cfg_run         (cfg_run),
        .cfg_active      (cfg_active),
        .sts_locked      (sts_locked),
        .bist_hold       (bist_hold),
        .head_valid      (head_valid),
        .head_word       (head_word),
        .fifo_empty      (fifo_empty),
        .fifo_full       (fifo_full),
        .fifo_lagging    (fifo_lagging),
        .fifo_far_ahead  (fifo_far_ahead),
        .room            (room),
        .restart_load    (restart_load),
        .restart_index   (restart_index),
        .pop             (pop),
        .combine         (combine),
        .combine_mask    (combine_mask),
        .read_index      (read_index),
        .restart         (restart),
        .ev_lost         (ev_lost),
        .sts_read_index  (sts_read_index)
    );

    combiner u_combiner (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .cfg_comb_shift (cfg_comb_shift),
        .flush          (!cfg_run | bist_hold),
        .combine        (combine),
        .combine_mask   (combine_mask),
        .combine_index  (read_index),
        .head_word      (head_word),
        .result_valid   (result_valid),
        .result_index   (result_index),
        .result_data    (result_data)
    );

    output_buffer u_output (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .cfg_run       (cfg_run),
        .bist_hold     (bist_hold),
        .combine       (combine),
        .room          (room),
        .result_valid  (result_valid),
        .result_index  (result_index),
        .result_data   (result_data),
        .sym_ready     (sym_ready),
        .sym_valid     (sym_valid),
        .sym_data      (sym_data),
        .sym_index     (sym_index),
        .sts_out_level (sts_out_level),
        .bist_mode     (bist_mode),
        .bist_access   (bist_access),
        .bist_write    (bist_write),
        .bist_port     (bist_port),
        .bist_group    (bist_group),
        .bist_address  (bist_address),
        .bist_data     (bist_data),
        .bist_clear    (bist_clear),
        .bist_fail_map (output_fail_map)
    );

    mbist_controller u_mbist (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (1'b0),
        .bist_en           (bist_en),
        .fail_map          ({output_fail_map, fifo_fail_map}),
        .bist_hold         (bist_hold),
        .bist_mode         (bist_mode),
        .bist_access       (bist_access),
        .bist_write        (bist_write),
        .bist_port         (bist_port),
        .bist_group        (bist_group),
        .bist_address      (bist_address),
        .bist_data         (bist_data),
        .bist_clear        (bist_clear),
        .bist_done         (bist_done),
        .bist_fail         (bist_fail),
        .sts_bist_done     (sts_bist_done),
        .sts_bist_fail     (sts_bist_fail),
        .sts_bist_fail_map (sts_bist_fail_map)
    );

endmodule
