// Mikulov-SSC symbol-stream combining demodulator
module mikulov_ssc #(
    parameter int CONTEXT_COUNT = 8
) (
    input  logic        core_clk,
    input  logic        core_rst_n,

    input  logic        smp_valid,
    input  logic [3:0]  smp_slot,
    input  logic [11:0] smp_i,
    input  logic [11:0] smp_q,

    output logic        sym_valid,
    input  logic        sym_ready,
    output logic [15:0] sym_data,
    output logic [15:0] sym_index,

    input  logic        reg_clk,
    input  logic        reg_rst_n,
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [11:0] s_axi_awaddr,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    output logic [1:0]  s_axi_bresp,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    input  logic [11:0] s_axi_araddr,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,

    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,

    input  logic        bist_en,
    output logic        bist_done,
    output logic        bist_fail
);

    localparam int ANTENNA_BITS = $clog2(CONTEXT_COUNT);
    localparam int MACRO_COUNT = CONTEXT_COUNT + 2;

    // Resets
    logic core_reset_n;
    logic core_going_down;
    logic reg_reset_n;
    logic reg_going_down;

    // Register crossing
    logic        req_toggle;
    logic        req_write;
    logic [11:2] req_addr;
    logic [31:0] req_wdata;
    logic [3:0]  req_wstrb;
    logic        rsp_toggle;
    logic [31:0] rsp_rdata;

    // Configuration
    logic                        cfg_run;
    logic                        cfg_weight_hold;
    logic [CONTEXT_COUNT-1:0]    cfg_active;
    logic [3:0]                  cfg_soft_shift;
    logic [1:0]                  cfg_comb_shift;
    logic [3:0]                  cfg_mom_log2;
    logic [3:0]                  cfg_weight_shift;
    logic [23:0]                 cfg_carrier_nominal;
    logic [23:0]                 cfg_subcarrier_nominal;
    logic [23:0]                 cfg_symbol_nominal;
    logic [23:0]                 cfg_loop_gains;
    logic [15:0]                 cfg_timeout;
    logic [16*CONTEXT_COUNT-1:0] cfg_index_offset;
    logic                        ev_nominal_written;
    logic                        ev_shifts_written;

    // Status and events
    logic                       sts_locked;
    logic [CONTEXT_COUNT-1:0]   ev_drop;
    logic                       ev_discard;
    logic                       ev_gap;
    logic                       ev_resync;
    logic [CONTEXT_COUNT-1:0]   ev_overrun;
    logic                       ev_lost;
    logic                       ev_late;
    logic [6*CONTEXT_COUNT-1:0] sts_weights;
    logic [15:0]                sts_read_index;
    logic [9:0]                 sts_out_level;
    logic                       sts_bist_done;
    logic                       sts_bist_fail;
    logic [MACRO_COUNT-1:0]     sts_bist_fail_map;

    // Sample input to pipeline
    logic [ANTENNA_BITS-1:0] read_antenna;
    logic                    slot_valid;
    logic [ANTENNA_BITS-1:0] slot_antenna;
    logic                    slot_accepted;
    logic                    slot_restart;
    logic [11:0]             slot_i;
    logic [11:0]             slot_q;
    logic                    sweep;
    logic [ANTENNA_BITS-1:0] sweep_antenna;

    // Context read port
    logic [23:0] read_carrier_phase;
    logic [23:0] read_subcarrier_phase;
    logic [23:0] read_symbol_phase;
    logic [19:0] read_prompt_i;
    logic [19:0] read_prompt_q;
    logic [19:0] read_early;
    logic [19:0] read_late;
    logic [19:0] read_transition;
    logic [19:0] read_transition_hold;
    logic        read_previous_sign;
    logic [15:0] read_symbol_count;
    logic [17:0] read_sum_abs;
    logic [26:0] read_sum_sq;
    logic [7:0]  read_window_count;
    logic [15:0] read_gap_count;
    logic [23:0] read_carrier_freq;
    logic [23:0] read_subcarrier_freq;
    logic [23:0] read_symbol_freq;
    logic [5:0]  read_weight;
    logic        read_dump_toggle;
    logic        read_moment_toggle;

    // Pipeline write-back
    logic [ANTENNA_BITS-1:0] write_antenna;
    logic        sample_write;
    logic        symbol_write;
    logic [23:0] write_carrier_phase;
    logic [23:0] write_subcarrier_phase;
    logic [23:0] write_symbol_phase;
    logic [19:0] write_prompt_i;
    logic [19:0] write_prompt_q;
    logic [19:0] write_early;
    logic [19:0] write_late;
    logic [19:0] write_transition;
    logic [19:0] write_transition_hold;
    logic        write_previous_sign;
    logic [15:0] write_symbol_count;
    logic [17:0] write_sum_abs;
    logic [26:0] write_sum_sq;
    logic [7:0]  write_window_count;
    logic [15:0] write_gap_count;
    logic        dump_write;
    logic        dump_prompt_negative;
    logic [19:0] dump_prompt_q;
    logic [19:0] dump_early;
    logic [19:0] dump_late;
    logic [19:0] dump_transition_hold;
    logic        dump_previous_sign;
    logic        dump_toggle_next;
    logic        moment_write;
    logic [17:0] moment_sum_abs;
    logic [26:0] moment_sum_sq;
    logic        moment_toggle_next;

    // Loop engine
    logic                    push_valid;
    logic [ANTENNA_BITS-1:0] push_antenna;
    logic [ANTENNA_BITS-1:0] engine_read_antenna;
    logic                    snapshot_prompt_negative;
    logic [19:0]             snapshot_prompt_q;
    logic [19:0]             snapshot_early;
    logic [19:0]             snapshot_late;
    logic [19:0]             snapshot_transition_hold;
    logic                    snapshot_previous_sign;
    logic [23:0]             carrier_integ;
    logic [23:0]             subcarrier_integ;
    logic [23:0]             symbol_integ;
    logic                    engine_write;
    logic [ANTENNA_BITS-1:0] engine_antenna;
    logic [23:0]             engine_carrier_freq;
    logic [23:0]             engine_subcarrier_freq;
    logic [23:0]             engine_symbol_freq;
    logic [23:0]             engine_carrier_integ;
    logic [23:0]             engine_subcarrier_integ;
    logic [23:0]             engine_symbol_integ;
    logic                    engine_done_toggle;

    // SNR estimator
    logic [ANTENNA_BITS-1:0] estimator_read_antenna;
    logic [17:0]             snapshot_sum_abs;
    logic [26:0]             snapshot_sum_sq;
    logic                    weight_write;
    logic [ANTENNA_BITS-1:0] weight_antenna;
    logic [5:0]              weight_value;

    logic [CONTEXT_COUNT-1:0] dump_toggle;
    logic [CONTEXT_COUNT-1:0] done_toggle;
    logic [CONTEXT_COUNT-1:0] moment_toggle;

    // Symbol writes into the FIFOs
    logic                    sym_wr_valid;
    logic [ANTENNA_BITS-1:0] sym_wr_antenna;
    logic [31:0]             sym_wr_word;

    // FIFOs, alignment and combiner
    logic [CONTEXT_COUNT-1:0]       head_valid;
    logic [CONTEXT_COUNT-1:0][31:0] head_word;
    logic [CONTEXT_COUNT-1:0]       fifo_empty;
    logic [CONTEXT_COUNT-1:0]       fifo_full;
    logic [CONTEXT_COUNT-1:0]       fifo_lagging;
    logic [CONTEXT_COUNT-1:0]       fifo_far_ahead;
    logic [CONTEXT_COUNT-1:0]       pop;
    logic                           combine;
    logic [CONTEXT_COUNT-1:0]       combine_mask;
    logic [15:0]                    read_index;
    logic                           restart;
    logic                           restart_load;
    logic [15:0]                    restart_index;
    logic                           room;
    logic                           combiner_flush;
    logic                           result_valid;
    logic [15:0]                    result_index;
    logic [15:0]                    result_data;

    // Memory BIST
    logic                     bist_hold;
    logic                     bist_mode;
    logic                     bist_access;
    logic                     bist_write;
    logic                     bist_port;
    logic                     bist_group;
    logic [7:0]               bist_address;
    logic                     bist_data;
    logic                     bist_clear;
    logic [CONTEXT_COUNT-1:0] fifo_fail_map;
    logic [1:0]               output_fail_map;

    // Scan chains are stitched after synthesis
    logic unused_scan_in;

    assign scan_out = 8'h00;
    assign unused_scan_in = ^scan_in;

    // Resets
    reset_sync u_core_reset (
        .clk        (core_clk),
        .rst_in_n   (core_rst_n),
        .test_mode  (test_mode),
        .rst_n      (core_reset_n),
        .going_down (core_going_down)
    );

    reset_sync u_reg_reset (
        .clk        (reg_clk),
        .rst_in_n   (reg_rst_n),
        .test_mode  (test_mode),
        .rst_n      (reg_reset_n),
        .going_down (reg_going_down)
    );

    // Configuration and status
    axi_slave u_axi (
        .clk             (reg_clk),
        .rst_n           (reg_reset_n),
        .reg_going_down  (reg_going_down),
        .core_going_down (core_going_down),
        .s_axi_awvalid   (s_axi_awvalid),
        .s_axi_awready   (s_axi_awready),
        .s_axi_awaddr    (s_axi_awaddr),
        .s_axi_wvalid    (s_axi_wvalid),
        .s_axi_wready    (s_axi_wready),
        .s_axi_wdata     (s_axi_wdata),
        .s_axi_wstrb     (s_axi_wstrb),
        .s_axi_bvalid    (s_axi_bvalid),
        .s_axi_bready    (s_axi_bready),
        .s_axi_bresp     (s_axi_bresp),
        .s_axi_arvalid   (s_axi_arvalid),
        .s_axi_arready   (s_axi_arready),
        .s_axi_araddr    (s_axi_araddr),
        .s_axi_rvalid    (s_axi_rvalid),
        .s_axi_rready    (s_axi_rready),
        .s_axi_rdata     (s_axi_rdata),
        .s_axi_rresp     (s_axi_rresp),
        .req_toggle      (req_toggle),
        .req_write       (req_write),
        .req_addr        (req_addr),
        .req_wdata       (req_wdata),
        .req_wstrb       (req_wstrb),
        .rsp_toggle      (rsp_toggle),
        .rsp_rdata       (rsp_rdata)
    );

    register_file #(.CONTEXT_COUNT(CONTEXT_COUNT)) u_regs (
        .clk                    (core_clk),
        .rst_n                  (core_reset_n),
        .scan_en                (scan_en),
        .core_going_down        (core_going_down),
        .reg_going_down         (reg_going_down),
        .req_toggle             (req_toggle),
        .req_write              (req_write),
        .req_addr               (req_addr),
        .req_wdata              (req_wdata),
        .req_wstrb              (req_wstrb),
        .rsp_toggle             (rsp_toggle),
        .rsp_rdata              (rsp_rdata),
        .cfg_run                (cfg_run),
        .cfg_weight_hold        (cfg_weight_hold),
        .cfg_active             (cfg_active),
        .cfg_soft_shift         (cfg_soft_shift),
        .cfg_comb_shift         (cfg_comb_shift),
        .cfg_mom_log2           (cfg_mom_log2),
        .cfg_weight_shift       (cfg_weight_shift),
        .cfg_carrier_nominal    (cfg_carrier_nominal),
        .cfg_subcarrier_nominal (cfg_subcarrier_nominal),
        .cfg_symbol_nominal     (cfg_symbol_nominal),
        .cfg_loop_gains         (cfg_loop_gains),
        .cfg_timeout            (cfg_timeout),
        .cfg_index_offset       (cfg_index_offset),
        .ev_nominal_written     (ev_nominal_written),
        .ev_shifts_written      (ev_shifts_written),
        .sts_locked             (sts_locked),
        .ev_drop                (ev_drop),
        .ev_discard             (ev_discard),
        .ev_gap                 (ev_gap),
        .ev_resync              (ev_resync),
        .ev_overrun             (ev_overrun),
        .ev_lost                (ev_lost),
        .ev_late                (ev_late),
        .sts_weights            (sts_weights),
        .sts_read_index         (sts_read_index),
        .sts_out_level          (sts_out_level),
        .sts_bist_done          (sts_bist_done),
        .sts_bist_fail          (sts_bist_fail),
        .sts_bist_fail_map      (sts_bist_fail_map)
    );

    // Tracking
    sample_input #(.CONTEXT_COUNT(CONTEXT_COUNT)) u_input (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .smp_valid          (smp_valid),
        .smp_slot           (smp_slot),
        .smp_i              (smp_i),
        .smp_q              (smp_q),
        .cfg_run            (cfg_run),
        .ev_nominal_written (ev_nominal_written),
        .ev_shifts_written  (ev_shifts_written),
        .read_antenna       (read_antenna),
        .slot_valid         (slot_valid),
        .slot_antenna       (slot_antenna),
        .slot_accepted      (slot_accepted),
        .slot_restart       (slot_restart),
        .slot_i             (slot_i),
        .slot_q             (slot_q),
        .sweep              (sweep),
        .sweep_antenna      (sweep_antenna),
        .sts_locked         (sts_locked),
        .ev_discard         (ev_discard),
        .ev_gap             (ev_gap),
        .ev_resync          (ev_resync)
    );

    context_file #(.CONTEXT_COUNT(CONTEXT_COUNT)) u_context (
        .clk                      (core_clk),
        .rst_n                    (core_reset_n),
        .scan_en                  (scan_en),
        .read_antenna             (read_antenna),
        .read_carrier_phase       (read_carrier_phase),
        .read_subcarrier_phase    (read_subcarrier_phase),
        .read_symbol_phase        (read_symbol_phase),
        .read_prompt_i            (read_prompt_i),
        .read_prompt_q            (read_prompt_q),
        .read_early               (read_early),
        .read_late                (read_late),
        .read_transition          (read_transition),
        .read_transition_hold     (read_transition_hold),
        .read_previous_sign       (read_previous_sign),
        .read_symbol_count        (read_symbol_count),
        .read_sum_abs             (read_sum_abs),
        .read_sum_sq              (read_sum_sq),
        .read_window_count        (read_window_count),
        .read_gap_count           (read_gap_count),
        .read_carrier_freq        (read_carrier_freq),
        .read_subcarrier_freq     (read_subcarrier_freq),
        .read_symbol_freq         (read_symbol_freq),
        .read_weight              (read_weight),
        .read_dump_toggle         (read_dump_toggle),
        .read_moment_toggle       (read_moment_toggle),
        .write_antenna            (write_antenna),
        .sample_write             (sample_write),
        .write_carrier_phase      (write_carrier_phase),
        .write_subcarrier_phase   (write_subcarrier_phase),
        .write_symbol_phase       (write_symbol_phase),
        .write_prompt_i           (write_prompt_i),
        .write_prompt_q           (write_prompt_q),
        .write_early              (write_early),
        .write_late               (write_late),
        .write_transition         (write_transition),
        .write_transition_hold    (write_transition_hold),
        .write_gap_count          (write_gap_count),
        .symbol_write             (symbol_write),
        .write_previous_sign      (write_previous_sign),
        .write_symbol_count       (write_symbol_count),
        .write_sum_abs            (write_sum_abs),
        .write_sum_sq             (write_sum_sq),
        .write_window_count       (write_window_count),
        .dump_write               (dump_write),
        .dump_prompt_negative     (dump_prompt_negative),
        .dump_prompt_q            (dump_prompt_q),
        .dump_early               (dump_early),
        .dump_late                (dump_late),
        .dump_transition_hold     (dump_transition_hold),
        .dump_previous_sign       (dump_previous_sign),
        .dump_toggle_next         (dump_toggle_next),
        .moment_write             (moment_write),
        .moment_sum_abs           (moment_sum_abs),
        .moment_sum_sq            (moment_sum_sq),
        .moment_toggle_next       (moment_toggle_next),
        .engine_read_antenna      (engine_read_antenna),
        .snapshot_prompt_negative (snapshot_prompt_negative),
        .snapshot_prompt_q        (snapshot_prompt_q),
        .snapshot_early           (snapshot_early),
        .snapshot_late            (snapshot_late),
        .snapshot_transition_hold (snapshot_transition_hold),
        .snapshot_previous_sign   (snapshot_previous_sign),
        .carrier_integ            (carrier_integ),
        .subcarrier_integ         (subcarrier_integ),
        .symbol_integ             (symbol_integ),
        .engine_write             (engine_write),
        .engine_antenna           (engine_antenna),
        .engine_carrier_freq      (engine_carrier_freq),
        .engine_subcarrier_freq   (engine_subcarrier_freq),
        .engine_symbol_freq       (engine_symbol_freq),
        .engine_carrier_integ     (engine_carrier_integ),
        .engine_subcarrier_integ  (engine_subcarrier_integ),
        .engine_symbol_integ      (engine_symbol_integ),
        .engine_done_toggle       (engine_done_toggle),
        .estimator_read_antenna   (estimator_read_antenna),
        .snapshot_sum_abs         (snapshot_sum_abs),
        .snapshot_sum_sq          (snapshot_sum_sq),
        .weight_write             (weight_write),
        .weight_antenna           (weight_antenna),
        .weight_value             (weight_value),
        .dump_toggle              (dump_toggle),
        .done_toggle              (done_toggle),
        .moment_toggle            (moment_toggle),
        .weights                  (sts_weights)
    );

    tracking_pipeline #(.CONTEXT_COUNT(CONTEXT_COUNT)) u_pipeline (
        .clk                    (core_clk),
        .rst_n                  (core_reset_n),
        .scan_en                (scan_en),
        .cfg_soft_shift         (cfg_soft_shift),
        .cfg_mom_log2           (cfg_mom_log2),
        .cfg_timeout            (cfg_timeout),
        .cfg_index_offset       (cfg_index_offset),
        .slot_valid             (slot_valid),
        .slot_antenna           (slot_antenna),
        .slot_accepted          (slot_accepted),
        .slot_restart           (slot_restart),
        .slot_i                 (slot_i),
        .slot_q                 (slot_q),
        .sweep                  (sweep),
        .sweep_antenna          (sweep_antenna),
        .read_carrier_phase     (read_carrier_phase),
        .read_subcarrier_phase  (read_subcarrier_phase),
        .read_symbol_phase      (read_symbol_phase),
        .read_prompt_i          (read_prompt_i),
        .read_prompt_q          (read_prompt_q),
        .read_early             (read_early),
        .read_late              (read_late),
        .read_transition        (read_transition),
        .read_transition_hold   (read_transition_hold),
        .read_previous_sign     (read_previous_sign),
        .read_symbol_count      (read_symbol_count),
        .read_sum_abs           (read_sum_abs),
        .read_sum_sq            (read_sum_sq),
        .read_window_count      (read_window_count),
        .read_gap_count         (read_gap_count),
        .read_carrier_freq      (read_carrier_freq),
        .read_subcarrier_freq   (read_subcarrier_freq),
        .read_symbol_freq       (read_symbol_freq),
        .read_weight            (read_weight),
        .read_dump_toggle       (read_dump_toggle),
        .read_moment_toggle     (read_moment_toggle),
        .done_toggle            (done_toggle),
        .write_antenna          (write_antenna),
        .sample_write           (sample_write),
        .write_carrier_phase    (write_carrier_phase),
        .write_subcarrier_phase (write_subcarrier_phase),
        .write_symbol_phase     (write_symbol_phase),
        .write_prompt_i         (write_prompt_i),
        .write_prompt_q         (write_prompt_q),
        .write_early            (write_early),
        .write_late             (write_late),
        .write_transition       (write_transition),
        .write_transition_hold  (write_transition_hold),
        .write_gap_count        (write_gap_count),
        .symbol_write           (symbol_write),
        .write_previous_sign    (write_previous_sign),
        .write_symbol_count     (write_symbol_count),
        .write_sum_abs          (write_sum_abs),
        .write_sum_sq           (write_sum_sq),
        .write_window_count     (write_window_count),
        .dump_write             (dump_write),
        .dump_prompt_negative   (dump_prompt_negative),
        .dump_prompt_q          (dump_prompt_q),
        .dump_early             (dump_early),
        .dump_late              (dump_late),
        .dump_transition_hold   (dump_transition_hold),
        .dump_previous_sign     (dump_previous_sign),
        .dump_toggle_next       (dump_toggle_next),
        .moment_write           (moment_write),
        .moment_sum_abs         (moment_sum_abs),
        .moment_sum_sq          (moment_sum_sq),
        .moment_toggle_next     (moment_toggle_next),
        .push_valid             (push_valid),
        .push_antenna           (push_antenna),
        .sym_wr_valid           (sym_wr_valid),
        .sym_wr_antenna         (sym_wr_antenna),
        .sym_wr_word            (sym_wr_word),
        .ev_overrun             (ev_overrun),
        .ev_drop                (ev_drop)
    );

    loop_engine #(.CONTEXT_COUNT(CONTEXT_COUNT)) u_engine (
        .clk                      (core_clk),
        .rst_n                    (core_reset_n),
        .scan_en                  (scan_en),
        .sweep                    (sweep),
        .sweep_antenna            (sweep_antenna),
        .cfg_carrier_nominal      (cfg_carrier_nominal),
        .cfg_subcarrier_nominal   (cfg_subcarrier_nominal),
        .cfg_symbol_nominal       (cfg_symbol_nominal),
        .cfg_loop_gains           (cfg_loop_gains),
        .push_valid               (push_valid),
        .push_antenna             (push_antenna),
        .read_antenna             (engine_read_antenna),
        .snapshot_prompt_negative (snapshot_prompt_negative),
        .snapshot_prompt_q        (snapshot_prompt_q),
        .snapshot_early           (snapshot_early),
        .snapshot_late            (snapshot_late),
        .snapshot_transition_hold (snapshot_transition_hold),
        .snapshot_previous_sign   (snapshot_previous_sign),
        .carrier_integ            (carrier_integ),
        .subcarrier_integ         (subcarrier_integ),
        .symbol_integ             (symbol_integ),
        .dump_toggle              (dump_toggle),
        .done_toggle              (done_toggle),
        .engine_write             (engine_write),
        .engine_antenna           (engine_antenna),
        .engine_carrier_freq      (engine_carrier_freq),
        .engine_subcarrier_freq   (engine_subcarrier_freq),
        .engine_symbol_freq       (engine_symbol_freq),
        .engine_carrier_integ     (engine_carrier_integ),
        .engine_subcarrier_integ  (engine_subcarrier_integ),
        .engine_symbol_integ      (engine_symbol_integ),
        .engine_done_toggle       (engine_done_toggle)
    );

    snr_estimator #(.CONTEXT_COUNT(CONTEXT_COUNT)) u_snr (
        .clk              (core_clk),
        .rst_n            (core_reset_n),
        .scan_en          (scan_en),
        .sweep            (sweep),
        .sweep_antenna    (sweep_antenna),
        .cfg_mom_log2     (cfg_mom_log2),
        .cfg_weight_shift (cfg_weight_shift),
        .cfg_weight_hold  (cfg_weight_hold),
        .moment_toggle    (moment_toggle),
        .read_antenna     (estimator_read_antenna),
        .snapshot_sum_abs (snapshot_sum_abs),
        .snapshot_sum_sq  (snapshot_sum_sq),
        .weight_write     (weight_write),
        .weight_antenna   (weight_antenna),
        .weight_value     (weight_value)
    );

    // FIFOs, alignment, combiner and output
    fifo_bank #(.CONTEXT_COUNT(CONTEXT_COUNT)) u_fifos (
        .clk            (core_clk),
        .rst_n          (core_reset_n),
        .scan_en        (scan_en),
        .cfg_run        (cfg_run),
        .cfg_active     (cfg_active),
        .sts_locked     (sts_locked),
        .bist_hold      (bist_hold),
        .sym_wr_valid   (sym_wr_valid),
        .sym_wr_antenna (sym_wr_antenna),
        .sym_wr_word    (sym_wr_word),
        .read_index     (read_index),
        .restart        (restart),
        .pop            (pop),
        .head_valid     (head_valid),
        .head_word      (head_word),
        .fifo_empty     (fifo_empty),
        .fifo_full      (fifo_full),
        .fifo_lagging   (fifo_lagging),
        .fifo_far_ahead (fifo_far_ahead),
        .restart_load   (restart_load),
        .restart_index  (restart_index),
        .ev_late        (ev_late),
        .bist_mode      (bist_mode),
        .bist_access    (bist_access),
        .bist_write     (bist_write),
        .bist_port      (bist_port),
        .bist_group     (bist_group),
        .bist_address   (bist_address),
        .bist_data      (bist_data),
        .bist_clear     (bist_clear),
        .bist_fail_map  (fifo_fail_map)
    );

    alignment #(.CONTEXT_COUNT(CONTEXT_COUNT)) u_align (
        .clk            (core_clk),
        .rst_n          (core_reset_n),
        .cfg_run        (cfg_run),
        .cfg_active     (cfg_active),
        .sts_locked     (sts_locked),
        .bist_hold      (bist_hold),
        .head_valid     (head_valid),
        .head_word      (head_word),
        .fifo_empty     (fifo_empty),
        .fifo_full      (fifo_full),
        .fifo_lagging   (fifo_lagging),
        .fifo_far_ahead (fifo_far_ahead),
        .room           (room),
        .restart_load   (restart_load),
        .restart_index  (restart_index),
        .pop            (pop),
        .combine        (combine),
        .combine_mask   (combine_mask),
        .read_index     (read_index),
        .restart        (restart),
        .ev_lost        (ev_lost),
        .sts_read_index (sts_read_index)
    );

    assign combiner_flush = !cfg_run || bist_hold;

    combiner #(.CONTEXT_COUNT(CONTEXT_COUNT)) u_combiner (
        .clk            (core_clk),
        .rst_n          (core_reset_n),
        .scan_en        (scan_en),
        .cfg_comb_shift (cfg_comb_shift),
        .flush          (combiner_flush),
        .combine        (combine),
        .combine_mask   (combine_mask),
        .combine_index  (read_index),
        .head_word      (head_word),
        .result_valid   (result_valid),
        .result_index   (result_index),
        .result_data    (result_data)
    );

    output_buffer u_output (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .scan_en       (scan_en),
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

    mbist_controller #(.MACRO_COUNT(MACRO_COUNT)) u_mbist (
        .clk               (core_clk),
        .rst_n             (core_reset_n),
        .scan_en           (scan_en),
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
