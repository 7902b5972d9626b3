// ------------------------------------------------------------------
// sic.sv   Sliding-window interference canceller, top level
// ------------------------------------------------------------------

module sic
    import sic_pkg::ADDR_W, sic_pkg::WORD_W, sic_pkg::UWORD_W, sic_pkg::USER_W, sic_pkg::WIN_W,
           sic_pkg::USERS, sic_pkg::BANKS, sic_pkg::STATE_W, sic_pkg::PRE_W, sic_pkg::SUM_W,
           sic_pkg::INDEX_W, sic_pkg::SLOT_W, sic_pkg::NUMBER_W;
#(
    parameter int LANES = sic_pkg::LANES
) (
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        clk_fe,
    input  logic        rst_fe_n,

    input  logic        in_valid,
    output logic        in_ready,
    input  logic [31:0] in_data,
    input  logic        in_tag,
    input  logic        in_first,
    input  logic        in_last,

    output logic        sym_valid,
    input  logic        sym_ready,
    output logic [31:0] sym_data,
    output logic        sym_tag,
    output logic        sym_first,
    output logic        sym_last,

    output logic        res_valid,
    input  logic        res_ready,
    output logic [31:0] res_data,
    output logic        res_first,
    output logic        res_last,

    input  logic        tck,
    input  logic        tms,
    input  logic        tdi,
    output logic        tdo,
    input  logic        trst_n,

    input  logic        scan_en,
    input  logic        test_mode,
    // Scan chains are stitched in the layout, so the RTL leaves the
    // inputs open and ties the outputs low.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [9:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [9:0]  scan_out
);

    // ==============================================================
    // Signals
    // ==============================================================
    // resets and test
    logic                     core_rst_n;
    logic                     fe_rst_n;
    logic                     tck_rst_n;
    logic                     fe_running;
    logic                     core_clear;
    logic                     ingest_rst_n;
    logic                     tap_bist_sel;
    logic                     tap_start_toggle;
    logic                     bist_sel;
    logic                     bist_done;
    logic                     bist_running;
    logic [13:0]              bist_fail;

    // memory test buses
    logic                     bist_bank_a_ren;
    logic [ADDR_W-1:0]        bist_bank_a_addr;
    logic                     bist_bank_b_wen;
    logic [ADDR_W-1:0]        bist_bank_b_addr;
    logic [WORD_W-1:0]        bist_bank_b_wdata;
    logic                     bist_sym_en;
    logic                     bist_sym_we;
    logic [ADDR_W-1:0]        bist_sym_addr;
    logic [WORD_W-1:0]        bist_sym_wdata;
    logic                     bist_user_en;
    logic                     bist_user_we;
    logic [ADDR_W-1:0]        bist_user_addr;
    logic [UWORD_W-1:0]       bist_user_wdata;
    logic [BANKS*WORD_W-1:0]  raw_bank_rdata;
    logic [4*WORD_W-1:0]      raw_sym_rdata;
    logic [2*UWORD_W-1:0]     user_rdata;

    // ingest
    logic                     sample_valid;
    logic [2:0]               sample_bank;
    logic [ADDR_W-1:0]        sample_addr;
    logic [WORD_W-1:0]        sample_data;
    logic                     sample_ready;
    logic                     slot_free;
    logic [1:0]               free_slot;
    logic                     window_ready;
    logic                     window_gap;
    logic [WIN_W-1:0]         ready_window;
    logic                     cfg_valid;
    logic [USER_W-1:0]        cfg_user;
    logic [2:0]               cfg_word;
    logic [UWORD_W-1:0]       cfg_data;
    logic                     cfg_ready;
    logic                     cfg_done;
    logic [WIN_W-1:0]         cfg_window;
    logic [USER_W-1:0]        query_user;
    logic                     query_pending;
    logic [USERS-1:0]         cfg_dropped;
    logic                     status_valid;
    logic [3:0]               status_code;
    logic [USER_W-1:0]        status_user;
    logic [WIN_W-1:0]         status_window;
    logic                     status_ready;

    // user state
    logic [1:0]               us_en;
    logic [1:0]               us_we;
    logic [2*ADDR_W-1:0]      us_addr;
    logic [2*UWORD_W-1:0]     us_wdata;
    logic                     commit;
    logic [WIN_W-1:0]         commit_window;
    logic                     commit_restart;
    logic [USERS-1:0]         user_sel;
    logic [USERS-1:0]         user_fresh;
    logic [USERS-1:0]         user_known;

    // scheduler to lanes and combiner
    logic                      job_start;
    logic                      job_cancel;
    logic                      job_first;
    logic                      job_head;
    logic                      job_tail;
    logic [9:0]                job_base;
    logic [9:0]                job_limit;
    logic [6:0]                job_delay;
    logic [7:0]                job_phase;
    logic [2:0]                job_sf_sel;
    logic [WORD_W-1:0]         weight_tap;
    logic [8*PRE_W-1:0]        regen_products;
    logic [SLOT_W-1:0]         job_slot;
    logic [USER_W-1:0]         job_user;
    logic [1:0]                window_slot;
    logic [LANES-1:0]          state_load;
    logic [STATE_W-1:0]        state_next;
    logic [LANES-1:0]          code_restart;
    logic [NUMBER_W-1:0]       code_number;
    logic [LANES*STATE_W-1:0]  lane_state;
    logic [LANES-1:0]          lane_capture;
    logic [LANES-1:0]          lane_idle;
    logic                      pass_run;
    logic                      pass_cancel;
    logic                      pair;
    logic                      comb_busy;
    logic                      comb_user_ready;
    logic                      dec_ready;
    logic [63:0]               dec_data;
    logic [1:0]                dec_control;
    logic                      window_done;
    logic [WIN_W-1:0]          done_window;
    logic [USERS-1:0]          done_users;
    logic                      window_final;
    logic [1:0]                final_slot;
    logic                      pair_free;

    // lanes to crossbar and combiner
    logic [LANES-1:0]          lane_rd_valid;
    logic [LANES*3-1:0]        lane_rd_bank;
    logic [LANES*ADDR_W-1:0]   lane_rd_addr;
    logic [LANES-1:0]          lane_valid_2;
    logic [LANES*3-1:0]        lane_bank_2;
    logic [LANES*ADDR_W-1:0]   lane_addr_2;
    logic [LANES-1:0]          lane_valid_3;
    logic [LANES*3-1:0]        lane_bank_3;
    logic [LANES*ADDR_W-1:0]   lane_addr_3;
    logic [LANES*WORD_W-1:0]   lane_rd_data;
    logic [LANES-1:0]          lane_fwd_near;
    logic [LANES*WORD_W-1:0]   lane_near_data;
    logic [LANES-1:0]          lane_wr_valid;
    logic [LANES*3-1:0]        lane_wr_bank;
    logic [LANES*ADDR_W-1:0]   lane_wr_addr;
    logic [LANES*WORD_W-1:0]   lane_wr_data;
    logic [LANES-1:0]          part_valid;
    logic [LANES-1:0]          part_parity;
    logic [LANES*INDEX_W-1:0]  part_index;
    logic [LANES*SUM_W-1:0]    part_value;
    logic [LANES-1:0]          edge_valid;
    logic [LANES-1:0]          edge_parity;
    logic [LANES*SUM_W-1:0]    edge_head_d;
    logic [LANES*SUM_W-1:0]    edge_tail_d;
    logic [LANES*SUM_W-1:0]    edge_head_c;
    logic [LANES*SUM_W-1:0]    edge_tail_c;
    logic [LANES*INDEX_W-1:0]  edge_index_d;
    logic [LANES*2-1:0]        edge_index_c;
    logic [LANES*6-1:0]        edge_flags;

    // banks
    logic [BANKS-1:0]          bank_a_ren;
    logic [BANKS*ADDR_W-1:0]   bank_a_addr;
    logic [BANKS*WORD_W-1:0]   bank_a_rdata;
    logic [BANKS-1:0]          bank_b_wen;
    logic [BANKS*ADDR_W-1:0]   bank_b_addr;
    logic [BANKS*WORD_W-1:0]   bank_b_wdata;

    // residual output
    logic                      resout_valid;
    logic [2:0]                resout_bank;
    logic [ADDR_W-1:0]         resout_addr;
    logic                      resout_ready;

    // symbol store
    logic                      comb_store_en;
    logic                      comb_store_we;
    logic [1:0]                comb_store_mem;
    logic [ADDR_W-1:0]         comb_store_addr;
    logic [WORD_W-1:0]         comb_store_wdata;
    logic [WORD_W-1:0]         comb_store_rdata;
    logic                      out_store_en;
    logic [1:0]                out_store_mem;
    logic [ADDR_W-1:0]         out_store_addr;
    logic                      out_store_grant;
    logic [WORD_W-1:0]         out_store_rdata;

    // ==============================================================
    // Resets, test access and memory test
    // ==============================================================
    sic_reset_sync u_core_reset (
        .clk       (clk_core),
        .rst_n     (rst_core_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    sic_reset_sync u_fe_reset (
        .clk       (clk_fe),
        .rst_n     (rst_fe_n),
        .test_mode (test_mode),
        .rst_n_out (fe_rst_n)
    );

    sic_reset_sync u_tck_reset (
        .clk       (tck),
        .rst_n     (trst_n),
        .test_mode (test_mode),
        .rst_n_out (tck_rst_n)
    );

    assign core_clear = bist_sel | ~fe_running;

    // The core side of the input buffer is held in reset through a memory
    // test, which keeps in_ready low. Scan leaves it on the reset pin.
    assign ingest_rst_n = core_rst_n & (test_mode | ~bist_sel);

    sic_tap u_tap (
        .tck               (tck),
        .trst_n            (tck_rst_n),
        .tms               (tms),
        .tdi               (tdi),
        .tdo               (tdo),
        .bist_sel          (tap_bist_sel),
        .bist_start_toggle (tap_start_toggle),
        .bist_done         (bist_done),
        .bist_running      (bist_running),
        .bist_fail         (bist_fail)
    );

    sic_mbist u_mbist (
        .clk                     (clk_core),
        .rst_n                   (core_rst_n),
        .scan_en                 (scan_en),
        .bist_sel_async          (tap_bist_sel),
        .bist_start_toggle_async (tap_start_toggle),
        .bist_sel                (bist_sel),
        .done                    (bist_done),
        .running                 (bist_running),
        .fail                    (bist_fail),
        .bank_a_ren              (bist_bank_a_ren),
        .bank_a_addr             (bist_bank_a_addr),
        .bank_b_wen              (bist_bank_b_wen),
        .bank_b_addr             (bist_bank_b_addr),
        .bank_b_wdata            (bist_bank_b_wdata),
        .bank_rdata              (raw_bank_rdata),
        .symbol_en               (bist_sym_en),
        .symbol_we               (bist_sym_we),
        .symbol_addr             (bist_sym_addr),
        .symbol_wdata            (bist_sym_wdata),
        .symbol_rdata            (raw_sym_rdata),
        .user_state_en           (bist_user_en),
        .user_state_we           (bist_user_we),
        .user_state_addr         (bist_user_addr),
        .user_state_wdata        (bist_user_wdata),
        .user_state_rdata        (user_rdata)
    );

    assign scan_out = '0;

    // ==============================================================
    // Input
    // ==============================================================
    sic_ingest u_ingest (
        .clk_fe        (clk_fe),
        .fe_rst_n      (fe_rst_n),
        .in_valid      (in_valid),
        .in_ready      (in_ready),
        .in_data       (in_data),
        .in_tag        (in_tag),
        .in_first      (in_first),
        .in_last       (in_last),
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .fifo_rst_n    (ingest_rst_n),
        .clear         (core_clear),
        .scan_en       (scan_en),
        .fe_running    (fe_running),
        .sample_valid  (sample_valid),
        .sample_bank   (sample_bank),
        .sample_addr   (sample_addr),
        .sample_data   (sample_data),
        .sample_ready  (sample_ready),
        .slot_free     (slot_free),
        .free_slot     (free_slot),
        .window_ready  (window_ready),
        .window_gap    (window_gap),
        .ready_window  (ready_window),
        .cfg_valid     (cfg_valid),
        .cfg_user      (cfg_user),
        .cfg_word      (cfg_word),
        .cfg_data      (cfg_data),
        .cfg_ready     (cfg_ready),
        .cfg_done      (cfg_done),
        .cfg_window    (cfg_window),
        .cfg_dropped   (cfg_dropped),
        .query_user    (query_user),
        .query_pending (query_pending),
        .status_valid  (status_valid),
        .status_code   (status_code),
        .status_user   (status_user),
        .status_window (status_window),
        .status_ready  (status_ready)
    );

    sic_user_state u_ustate (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .clear         (core_clear),
        .scan_en       (scan_en),
        .sched_en      (us_en),
        .sched_we      (us_we),
        .sched_addr    (us_addr),
        .sched_wdata   (us_wdata),
        .mem_rdata     (user_rdata),
        .cfg_valid     (cfg_valid),
        .cfg_user      (cfg_user),
        .cfg_word      (cfg_word),
        .cfg_data      (cfg_data),
        .cfg_ready     (cfg_ready),
        .cfg_done      (cfg_done),
        .cfg_window    (cfg_window),
        .cfg_dropped   (cfg_dropped),
        .query_user    (query_user),
        .query_pending (query_pending),
        .commit        (commit),
        .commit_window (commit_window),
        .commit_restart (commit_restart),
        .user_sel      (user_sel),
        .user_fresh    (user_fresh),
        .user_known    (user_known),
        .bist_sel      (bist_sel),
        .bist_en       (bist_user_en),
        .bist_we       (bist_user_we),
        .bist_addr     (bist_user_addr),
        .bist_wdata    (bist_user_wdata)
    );

    // ==============================================================
    // Sequencing
    // ==============================================================
    sic_scheduler #(
        .LANES (LANES)
    ) u_sched (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .clear           (core_clear),
        .scan_en         (scan_en),
        .window_ready    (window_ready),
        .window_gap      (window_gap),
        .ready_window    (ready_window),
        .pair_free       (pair_free),
        .us_en           (us_en),
        .us_we           (us_we),
        .us_addr         (us_addr),
        .us_wdata        (us_wdata),
        .us_rdata        (user_rdata),
        .commit          (commit),
        .commit_window   (commit_window),
        .commit_restart  (commit_restart),
        .user_sel        (user_sel),
        .user_fresh      (user_fresh),
        .user_known      (user_known),
        .job_start       (job_start),
        .job_cancel      (job_cancel),
        .job_first       (job_first),
        .job_head        (job_head),
        .job_tail        (job_tail),
        .job_base        (job_base),
        .job_limit       (job_limit),
        .job_delay       (job_delay),
        .job_phase       (job_phase),
        .job_sf_sel      (job_sf_sel),
        .weight_tap      (weight_tap),
        .regen_products  (regen_products),
        .job_slot        (job_slot),
        .job_user        (job_user),
        .window_slot     (window_slot),
        .state_load      (state_load),
        .state_next      (state_next),
        .code_restart    (code_restart),
        .code_number     (code_number),
        .lane_state      (lane_state),
        .lane_capture    (lane_capture),
        .lane_idle       (lane_idle),
        .pass_run        (pass_run),
        .pass_cancel     (pass_cancel),
        .pair            (pair),
        .comb_busy       (comb_busy),
        .comb_user_ready (comb_user_ready),
        .dec_ready       (dec_ready),
        .window_done     (window_done),
        .done_window     (done_window),
        .done_users      (done_users),
        .window_final    (window_final),
        .final_slot      (final_slot)
    );

    // ==============================================================
    // Lanes
    // ==============================================================
    for (genvar l = 0; l < LANES; l++) begin : u_lane
        sic_lane #(
            .LANES (LANES),
            .INDEX (l)
        ) u_lane (
            .clk          (clk_core),
            .rst_n        (core_rst_n),
            .clear        (core_clear),
            .scan_en      (scan_en),
            .state_load   (state_load[l]),
            .state_next   (state_next),
            .code_restart (code_restart[l]),
            .code_number  (code_number),
            .job_start    (job_start),
            .job_cancel   (job_cancel),
            .job_first    (job_first),
            .job_head     (job_head),
            .job_tail     (job_tail),
            .job_base     (job_base),
            .job_limit    (job_limit),
            .job_delay    (job_delay),
            .job_phase    (job_phase),
            .job_sf_sel   (job_sf_sel),
            .window_slot  (window_slot),
            .weight_tap     (weight_tap),
            .regen_products (regen_products),
            .dec_data     (dec_data),
            .dec_control  (dec_control),
            .idle         (lane_idle[l]),
            .state        (lane_state[l*STATE_W +: STATE_W]),
            .capture      (lane_capture[l]),
            .rd_valid     (lane_rd_valid[l]),
            .rd_bank      (lane_rd_bank[l*3 +: 3]),
            .rd_addr      (lane_rd_addr[l*ADDR_W +: ADDR_W]),
            .valid_2      (lane_valid_2[l]),
            .bank_2       (lane_bank_2[l*3 +: 3]),
            .addr_2       (lane_addr_2[l*ADDR_W +: ADDR_W]),
            .valid_3      (lane_valid_3[l]),
            .bank_3       (lane_bank_3[l*3 +: 3]),
            .addr_3       (lane_addr_3[l*ADDR_W +: ADDR_W]),
            .rd_data      (lane_rd_data[l*WORD_W +: WORD_W]),
            .fwd_near     (lane_fwd_near[l]),
            .near_data    (lane_near_data[l*WORD_W +: WORD_W]),
            .wr_valid     (lane_wr_valid[l]),
            .wr_bank      (lane_wr_bank[l*3 +: 3]),
            .wr_addr      (lane_wr_addr[l*ADDR_W +: ADDR_W]),
            .wr_data      (lane_wr_data[l*WORD_W +: WORD_W]),
            .part_valid   (part_valid[l]),
            .part_parity  (part_parity[l]),
            .part_index   (part_index[l*INDEX_W +: INDEX_W]),
            .part_value   (part_value[l*SUM_W +: SUM_W]),
            .edge_valid   (edge_valid[l]),
            .edge_parity  (edge_parity[l]),
            .edge_head_d  (edge_head_d[l*SUM_W +: SUM_W]),
            .edge_tail_d  (edge_tail_d[l*SUM_W +: SUM_W]),
            .edge_head_c  (edge_head_c[l*SUM_W +: SUM_W]),
            .edge_tail_c  (edge_tail_c[l*SUM_W +: SUM_W]),
            .edge_index_d (edge_index_d[l*INDEX_W +: INDEX_W]),
            .edge_index_c (edge_index_c[l*2 +: 2]),
            .edge_flags   (edge_flags[l*6 +: 6])
        );
    end

    sic_crossbar #(
        .LANES (LANES)
    ) u_xbar (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .clear          (core_clear),
        .lane_rd_valid  (lane_rd_valid),
        .lane_rd_bank   (lane_rd_bank),
        .lane_rd_addr   (lane_rd_addr),
        .lane_valid_2   (lane_valid_2),
        .lane_bank_2    (lane_bank_2),
        .lane_addr_2    (lane_addr_2),
        .lane_valid_3   (lane_valid_3),
        .lane_bank_3    (lane_bank_3),
        .lane_addr_3    (lane_addr_3),
        .lane_rd_data   (lane_rd_data),
        .lane_fwd_near  (lane_fwd_near),
        .lane_near_data (lane_near_data),
        .lane_wr_valid  (lane_wr_valid),
        .lane_wr_bank   (lane_wr_bank),
        .lane_wr_addr   (lane_wr_addr),
        .lane_wr_data   (lane_wr_data),
        .bank_a_ren     (bank_a_ren),
        .bank_a_addr    (bank_a_addr),
        .bank_a_rdata   (bank_a_rdata),
        .bank_b_wen     (bank_b_wen),
        .bank_b_addr    (bank_b_addr),
        .bank_b_wdata   (bank_b_wdata),
        .sample_valid   (sample_valid),
        .sample_bank    (sample_bank),
        .sample_addr    (sample_addr),
        .sample_data    (sample_data),
        .sample_ready   (sample_ready),
        .resout_valid   (resout_valid),
        .resout_bank    (resout_bank),
        .resout_addr    (resout_addr),
        .resout_ready   (resout_ready)
    );

    // ==============================================================
    // Residual banks
    // ==============================================================
    for (genvar b = 0; b < BANKS; b++) begin : u_bank
        sic_residual_bank u_bank (
            .clk          (clk_core),
            .rst_n        (core_rst_n),
            .clear        (core_clear),
            .scan_en      (scan_en),
            .a_ren        (bank_a_ren[b]),
            .a_addr       (bank_a_addr[b*ADDR_W +: ADDR_W]),
            .a_rdata      (bank_a_rdata[b*WORD_W +: WORD_W]),
            .raw_rdata    (raw_bank_rdata[b*WORD_W +: WORD_W]),
            .b_wen        (bank_b_wen[b]),
            .b_addr       (bank_b_addr[b*ADDR_W +: ADDR_W]),
            .b_wdata      (bank_b_wdata[b*WORD_W +: WORD_W]),
            .bist_sel     (bist_sel),
            .bist_a_ren   (bist_bank_a_ren),
            .bist_a_addr  (bist_bank_a_addr),
            .bist_b_wen   (bist_bank_b_wen),
            .bist_b_addr  (bist_bank_b_addr),
            .bist_b_wdata (bist_bank_b_wdata)
        );
    end

    // ==============================================================
    // Combining and symbols
    // ==============================================================
    sic_combiner #(
        .LANES (LANES)
    ) u_comb (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .clear        (core_clear),
        .scan_en      (scan_en),
        .job_start    (job_start),
        .job_cancel   (job_cancel),
        .job_first    (job_first),
        .job_head     (job_head),
        .job_slot     (job_slot),
        .job_user     (job_user),
        .job_phase    (job_phase),
        .job_sf_sel   (job_sf_sel),
        .pair         (pair),
        .busy         (comb_busy),
        .user_ready   (comb_user_ready),
        .dec_slot     (job_slot),
        .dec_ready    (dec_ready),
        .dec_data     (dec_data),
        .dec_control  (dec_control),
        .part_valid   (part_valid),
        .part_parity  (part_parity),
        .part_index   (part_index),
        .part_value   (part_value),
        .edge_valid   (edge_valid),
        .edge_parity  (edge_parity),
        .edge_head_d  (edge_head_d),
        .edge_tail_d  (edge_tail_d),
        .edge_head_c  (edge_head_c),
        .edge_tail_c  (edge_tail_c),
        .edge_index_d (edge_index_d),
        .edge_index_c (edge_index_c),
        .edge_flags   (edge_flags),
        .store_en     (comb_store_en),
        .store_we     (comb_store_we),
        .store_mem    (comb_store_mem),
        .store_addr   (comb_store_addr),
        .store_wdata  (comb_store_wdata),
        .store_rdata  (comb_store_rdata)
    );

    sic_symbol_store u_symstore (
        .clk         (clk_core),
        .clear       (core_clear),
        .comb_en     (comb_store_en),
        .comb_we     (comb_store_we),
        .comb_mem    (comb_store_mem),
        .comb_addr   (comb_store_addr),
        .comb_wdata  (comb_store_wdata),
        .comb_rdata  (comb_store_rdata),
        .out_en      (out_store_en),
        .out_mem     (out_store_mem),
        .out_addr    (out_store_addr),
        .out_grant   (out_store_grant),
        .out_rdata   (out_store_rdata),
        .bist_sel    (bist_sel),
        .bist_en     (bist_sym_en),
        .bist_we     (bist_sym_we),
        .bist_addr   (bist_sym_addr),
        .bist_wdata  (bist_sym_wdata),
        .mem_rdata   (raw_sym_rdata)
    );

    sic_symbol_out u_symout (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .clear         (core_clear),
        .scan_en       (scan_en),
        .bist_sel      (bist_sel),
        .fe_running    (fe_running),
        .window_done   (window_done),
        .done_window   (done_window),
        .done_users    (done_users),
        .pair_free     (pair_free),
        .status_valid  (status_valid),
        .status_code   (status_code),
        .status_user   (status_user),
        .status_window (status_window),
        .status_ready  (status_ready),
        .store_en      (out_store_en),
        .store_mem     (out_store_mem),
        .store_addr    (out_store_addr),
        .store_grant   (out_store_grant),
        .store_rdata   (out_store_rdata),
        .sym_ready     (sym_ready),
        .sym_valid     (sym_valid),
        .sym_data      (sym_data),
        .sym_tag       (sym_tag),
        .sym_first     (sym_first),
        .sym_last      (sym_last)
    );

    // ==============================================================
    // Residual output
    // ==============================================================
    sic_residual_out u_resout (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .clear        (core_clear),
        .scan_en      (scan_en),
        .window_final (window_final),
        .final_slot   (final_slot),
        .slot_free    (slot_free),
        .free_slot    (free_slot),
        .rd_valid     (resout_valid),
        .rd_bank      (resout_bank),
        .rd_addr      (resout_addr),
        .rd_ready     (resout_ready),
        .bank_rdata   (bank_a_rdata),
        .res_ready    (res_ready),
        .res_valid    (res_valid),
        .res_data     (res_data),
        .res_first    (res_first),
        .res_last     (res_last)
    );

endmodule
