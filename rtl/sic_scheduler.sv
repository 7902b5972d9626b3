// ------------------------------------------------------------------
// sic_scheduler.sv   Window, group, job and step sequencing
// ------------------------------------------------------------------

module sic_scheduler
    import sic_pkg::*;
#(
    parameter int LANES = sic_pkg::LANES
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     clear,
    input  logic                     scan_en,

    // progress of the input and the outputs
    input  logic                     window_ready,
    input  logic [WIN_W-1:0]         ready_window,
    input  logic                     window_gap,
    input  logic                     pair_free,

    // user state
    output logic [1:0]               us_en,
    output logic [1:0]               us_we,
    output logic [2*ADDR_W-1:0]      us_addr,
    output logic [2*UWORD_W-1:0]     us_wdata,
    input  logic [2*UWORD_W-1:0]     us_rdata,
    output logic                     commit,
    output logic [WIN_W-1:0]         commit_window,
    output logic                     commit_restart,
    input  logic [USERS-1:0]         user_sel,
    input  logic [USERS-1:0]         user_fresh,
    input  logic [USERS-1:0]         user_known,

    // jobs
    output logic                     job_start,
    output logic                     job_cancel,
    output logic                     job_first,
    output logic                     job_head,
    output logic                     job_tail,
    output logic [9:0]               job_base,
    output logic [9:0]               job_limit,
    output logic [6:0]               job_delay,
    output logic [7:0]               job_phase,
    output logic [2:0]               job_sf_sel,
    output logic [WORD_W-1:0]        weight_tap,
    output logic [8*PRE_W-1:0]       regen_products,
    output logic [SLOT_W-1:0]        job_slot,
    output logic [USER_W-1:0]        job_user,
    output logic [1:0]               window_slot,
    output logic [LANES-1:0]         state_load,
    output logic [STATE_W-1:0]       state_next,
    output logic [LANES-1:0]         code_restart,
    output logic [NUMBER_W-1:0]      code_number,
    input  logic [LANES*STATE_W-1:0] lane_state,
    input  logic [LANES-1:0]         lane_capture,
    input  logic [LANES-1:0]         lane_idle,

    // steps
    output logic                     pass_run,
    output logic                     pass_cancel,

    // combiner
    output logic                     pair,
    input  logic                     comb_busy,
    input  logic                     comb_user_ready,
    input  logic                     dec_ready,

    // finished windows
    output logic                     window_done,
    output logic [WIN_W-1:0]         done_window,
    output logic [USERS-1:0]         done_users,
    output logic                     window_final,
    output logic [1:0]               final_slot
);

    localparam int RANGE    = range_chips(LANES);
    localparam int POS_W    = 5;
    localparam int T_W      = 7;
    localparam int JOBS_W   = 4;
    localparam int LANE_W_S = $clog2(LANES + 1);
    localparam int SLOTS    = 1 << SLOT_W;

    typedef enum logic [2:0] {
        S_IDLE,
        S_COMMIT,
        S_RANK,
        S_RUN,
        S_END
    } state_t;

    state_t state;

    // ==============================================================
    // Window counters
    // ==============================================================
    // Ready windows queue up by number, since abandoned windows leave
    // gaps. The symbol store pair alternates with every processed window.
    logic [WIN_W-1:0] ready_queue [4];
    logic [3:0]       ready_gap;
    logic [2:0]       ready_count;
    logic [2:0]       ready_left;
    logic [1:0]       pairs_free;
    logic             has_previous;
    logic             after_gap;
    logic             window_gapped;
    logic             last_gapped;
    logic             gap_queued;
    logic             gap_current;
    logic             gap_last;
    logic             flush;
    logic [WIN_W-1:0] window;
    logic             restart;
    logic [1:0]       previous;
    logic [USERS-1:0] enabled_prev;
    logic [USERS-1:0] enabled_prev_next;
    logic [USERS-1:0] enabled_now;
    logic             window_start;
    logic             window_end;
    logic             writes_pending;
    logic             run_over;

    assign window_start = (state == S_IDLE) & (ready_count != 3'd0) & (pairs_free != 2'd0) & ~writes_pending;
    assign window_end   = (state == S_END) & ~comb_busy & ~writes_pending;

    // No window after a gap reaches back into the last window processed
    // before it, so that window is final once it has been processed.
    // Waiting for the next window instead would hold its slot, which a
    // window after the gap may need. Each gap marks the last window made
    // ready before it, which may still be queued, in process or done, and
    // a window made ready in the cycle of a gap comes before it.
    assign ready_left  = ready_count - 3'(window_start);
    assign gap_queued  = window_gap & ~window_ready & (ready_left != 3'd0);
    assign gap_current = window_gap & ~window_ready & (ready_left == 3'd0) & (window_start | (state != S_IDLE));
    assign gap_last    = window_gap & ~window_ready & (ready_left == 3'd0) & ~window_start & (state == S_IDLE);

    assign flush = (state == S_IDLE) & last_gapped;

    always_comb begin
        enabled_prev_next = enabled_prev;
        if (window_end) begin
            enabled_prev_next = enabled_now;
        end else if (commit && restart) begin
            enabled_prev_next = '0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_count   <= '0;
            pairs_free    <= 2'd2;
            pair          <= 1'b0;
            has_previous  <= 1'b0;
            after_gap     <= 1'b0;
            window_gapped <= 1'b0;
            last_gapped   <= 1'b0;
            enabled_prev  <= '0;
        end else if (clear) begin
            ready_count   <= '0;
            pairs_free    <= 2'd2;
            pair          <= 1'b0;
            has_previous  <= 1'b0;
            after_gap     <= 1'b0;
            window_gapped <= 1'b0;
            last_gapped   <= 1'b0;
            enabled_prev  <= '0;
        end else begin
            ready_count  <= ready_count + 3'(window_ready) - 3'(window_start);
            pairs_free   <= pairs_free + 2'(pair_free) - 2'(window_start);
            enabled_prev <= enabled_prev_next;
            if (window_end) begin
                pair         <= ~pair;
                has_previous <= 1'b1;
            end
            if (flush) begin
                has_previous <= 1'b0;
            end

            // gap marks of the window in process and the last one done
            if (window_start) begin
                window_gapped <= ready_gap[0] | gap_current;
            end else if (gap_current) begin
                window_gapped <= 1'b1;
            end
            if (window_end) begin
                last_gapped <= window_gapped | gap_current;
            end else if (flush) begin
                last_gapped <= 1'b0;
            end else if (gap_last) begin
                last_gapped <= 1'b1;
            end

            // gap between the last window processed and the next
            if (window_end) begin
                after_gap <= window_gapped | gap_current;
            end else if (gap_last) begin
                after_gap <= 1'b1;
            end
        end
    end

    logic [1:0] ready_tail;

    assign ready_tail = window_start ? 2'(ready_count - 3'd1) : 2'(ready_count);

    always_ff @(posedge clk) begin
        if (window_start) begin
            window  <= ready_queue[0];
            restart <= after_gap;
            for (int i = 0; i < 3; i++) begin
                ready_queue[i] <= ready_queue[i+1];
                ready_gap[i]   <= ready_gap[i+1];
            end
        end
        if (window_ready) begin
            ready_queue[ready_tail] <= ready_window;
            ready_gap[ready_tail]   <= window_gap;
        end else if (gap_queued) begin
            ready_gap[2'(ready_left - 3'd1)] <= 1'b1;
        end
        if (window_end) begin
            previous <= window[1:0];
        end
    end

    // A window that follows an abandoned one starts every user afresh.
    // The gap marks decide it, since any number of windows can be
    // abandoned in a row and window numbers wrap at 256.
    assign window_slot    = window[1:0];
    assign commit         = state == S_COMMIT;
    assign commit_window  = window;
    assign commit_restart = commit & restart;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_done  <= 1'b0;
            window_final <= 1'b0;
        end else begin
            window_done  <= window_end & ~clear;
            window_final <= (window_end | flush) & has_previous & ~clear;
        end
    end

    always_ff @(posedge clk) begin
        if (window_end) begin
            done_users  <= enabled_now;
            done_window <= window;
        end
        if (window_end || flush) begin
            final_slot <= previous;
        end
    end

    // ==============================================================
    // Power ranking
    // ==============================================================
    // Users arrive in rising order, so an entry goes behind every entry
    // of equal or higher power and ties keep the lower user first.
    logic [USERS-1:0]  list_valid;
    logic [31:0]       list_valid_all;
    logic [USER_W-1:0] list_user_all [32];
    logic [1:0]        list_nf_all   [32];
    logic [31:0]       sel_all;
    logic [31:0]       fresh_all;
    logic [31:0]       known_all;
    logic [31:0]       prev_all;
    logic [USER_W-1:0] list_user  [USERS];
    logic [15:0]       list_power [USERS];
    logic [1:0]        list_nf    [USERS];
    logic [USERS-1:0]  list_ahead;

    logic [USER_W-1:0] rank_user;
    logic [USER_W-1:0] rank_user_next;
    logic              rank_issue;
    logic [1:0]        rank_ret;
    logic [USER_W-1:0] rank_ret_user [2];
    logic [1:0]        rank_ret_mem;
    logic              rank_on;
    logic [15:0]       rank_power;
    logic [1:0]        rank_fingers;
    logic              rank_enable;
    logic              rank_done;

    assign rank_issue   = (state == S_RANK) & (rank_user < USER_W'(USERS));
    // Header word: enable in bit 16, power in 47:32, fingers - 1 in 61:60
    assign rank_on      = us_rdata[rank_ret_mem[1]*UWORD_W + 16];
    assign rank_power   = us_rdata[rank_ret_mem[1]*UWORD_W + 32 +: 16];
    assign rank_fingers = us_rdata[rank_ret_mem[1]*UWORD_W + 60 +: 2];
    assign rank_enable  = rank_ret[1] & rank_on;
    assign rank_done    = (state == S_RANK) & (rank_user == USER_W'(USERS)) & ~(|rank_ret);

    always_comb begin
        for (int i = 0; i < USERS; i++) begin
            list_ahead[i] = list_valid[i] & (list_power[i] >= rank_power);
        end
    end

    always_comb begin
        rank_user_next = rank_user;
        if (state == S_COMMIT) begin
            rank_user_next = '0;
        end else if (rank_issue) begin
            rank_user_next = rank_user + USER_W'(1);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rank_user   <= '0;
            rank_ret    <= '0;
            list_valid  <= '0;
            enabled_now <= '0;
        end else if (clear) begin
            rank_user   <= '0;
            rank_ret    <= '0;
            list_valid  <= '0;
            enabled_now <= '0;
        end else begin
            rank_ret  <= {rank_ret[0], rank_issue & known_all[rank_user]};
            rank_user <= rank_user_next;
            if (state == S_COMMIT) begin
                list_valid  <= '0;
                enabled_now <= '0;
            end
            if (rank_enable) begin
                enabled_now[rank_ret_user[1]] <= 1'b1;
                for (int i = 0; i < USERS; i++) begin
                    if (!list_ahead[i]) begin
                        list_valid[i] <= (i == 0) ? 1'b1 : (list_ahead[i-1] | list_valid[i-1]);
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        rank_ret_user[0] <= rank_user;
        rank_ret_user[1] <= rank_ret_user[0];
        rank_ret_mem[0]  <= sel_all[rank_user];
        rank_ret_mem[1]  <= rank_ret_mem[0];
    end

    // The list entries change only when an enabled user comes in.
    logic list_clk;

    sic_clock_gate u_list_gate (
        .clk         (clk),
        .enable      (rank_enable),
        .test_enable (scan_en),
        .gclk        (list_clk)
    );

    always_ff @(posedge list_clk) begin
        for (int i = 0; i < USERS; i++) begin
            if (!list_ahead[i]) begin
                if (i == 0 || list_ahead[i-1]) begin
                    list_user[i]  <= rank_ret_user[1];
                    list_power[i] <= rank_power;
                    list_nf[i]    <= rank_fingers;
                end else begin
                    list_user[i]  <= list_user[i-1];
                    list_power[i] <= list_power[i-1];
                    list_nf[i]    <= list_nf[i-1];
                end
            end
        end
    end

    // The list and the per-user bits are read by 5-bit numbers, with
    // the entries beyond the last user empty.
    assign list_valid_all = 32'(list_valid);
    assign sel_all        = 32'(user_sel);
    assign fresh_all      = 32'(user_fresh);
    assign known_all      = 32'(user_known);
    assign prev_all       = 32'(enabled_prev);

    always_comb begin
        for (int i = 0; i < 32; i++) begin
            list_user_all[i] = (i < USERS) ? list_user[i % USERS] : '0;
            list_nf_all[i]   = (i < USERS) ? list_nf[i % USERS] : '0;
        end
    end

    // ==============================================================
    // Job list
    // ==============================================================
    // A group takes users in list order until it holds L jobs. Its
    // jobs are prepared in the order they run: every finger of every
    // user for the despread step, then the same again for the cancel
    // step, then the next group.
    logic [POS_W-1:0]    prep_pos;
    logic [POS_W-1:0]    prep_pos_next;
    logic [1:0]          prep_finger;
    logic [1:0]          prep_finger_next;
    logic                prep_cancel;
    logic                prep_cancel_next;
    logic [SLOT_W-1:0]   prep_slot;
    logic [SLOT_W-1:0]   prep_slot_next;
    logic [POS_W-1:0]    group_pos;
    logic [POS_W-1:0]    group_pos_next;
    logic [POS_W-1:0]    group_last;
    logic [POS_W-1:0]    group_last_next;
    logic [JOBS_W-1:0]   group_jobs;
    logic [JOBS_W-1:0]   group_jobs_next;
    logic                group_lead;
    logic                group_lead_next;
    logic                prep_more;
    logic                prep_more_next;
    logic [USER_W-1:0]   prep_user;
    logic [1:0]          prep_nf;
    logic                user_done;
    logic [JOBS_W-1:0]   jobs_after;
    logic                list_after;
    logic                prep_advance;

    assign prep_user  = list_user_all[prep_pos];
    assign prep_nf    = list_nf_all[prep_pos];
    assign user_done  = prep_finger == prep_nf;
    assign jobs_after = group_jobs + JOBS_W'(prep_nf) + JOBS_W'(1);
    assign list_after = list_valid_all[prep_pos + POS_W'(1)];

    always_comb begin
        prep_more_next = prep_more;
        if (rank_done) begin
            prep_more_next = list_valid_all[0];
        end else if (prep_advance && prep_cancel && user_done && prep_pos == group_last && !list_after) begin
            prep_more_next = 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prep_more <= 1'b0;
        end else if (clear) begin
            prep_more <= 1'b0;
        end else begin
            prep_more <= prep_more_next;
        end
    end

    always_comb begin
        prep_pos_next    = prep_pos;
        prep_finger_next = prep_finger;
        prep_cancel_next = prep_cancel;
        prep_slot_next   = prep_slot;
        group_pos_next   = group_pos;
        group_last_next  = group_last;
        group_jobs_next  = group_jobs;
        group_lead_next  = group_lead;
        if (rank_done) begin
            prep_pos_next    = '0;
            prep_finger_next = '0;
            prep_cancel_next = 1'b0;
            prep_slot_next   = '0;
            group_pos_next   = '0;
            group_jobs_next  = '0;
            group_lead_next  = 1'b1;
        end else if (prep_advance) begin
            group_lead_next = 1'b0;
            if (!user_done) begin
                prep_finger_next = prep_finger + 2'd1;
            end else if (!prep_cancel) begin
                prep_finger_next = '0;
                group_jobs_next  = jobs_after;
                if (jobs_after >= JOBS_W'(LANES) || !list_after) begin
                    prep_cancel_next = 1'b1;
                    group_last_next  = prep_pos;
                    prep_pos_next    = group_pos;
                    prep_slot_next   = '0;
                end else begin
                    prep_pos_next  = prep_pos + POS_W'(1);
                    prep_slot_next = prep_slot + SLOT_W'(1);
                end
            end else begin
                prep_finger_next = '0;
                if (prep_pos == group_last) begin
                    prep_cancel_next = 1'b0;
                    prep_pos_next    = prep_pos + POS_W'(1);
                    group_pos_next   = prep_pos + POS_W'(1);
                    group_jobs_next  = '0;
                    group_lead_next  = 1'b1;
                    prep_slot_next   = '0;
                end else begin
                    prep_pos_next  = prep_pos + POS_W'(1);
                    prep_slot_next = prep_slot + SLOT_W'(1);
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        prep_pos    <= prep_pos_next;
        prep_finger <= prep_finger_next;
        prep_cancel <= prep_cancel_next;
        prep_slot   <= prep_slot_next;
        group_pos   <= group_pos_next;
        group_last  <= group_last_next;
        group_jobs  <= group_jobs_next;
        group_lead  <= group_lead_next;
    end

    // ==============================================================
    // Job preparation
    // ==============================================================
    // The next job is prepared while the present one runs: its record
    // words are read (header, running words, the finger's delay and tap,
    // then the code fields), and the code state at each lane's first
    // chip is formed by a jump of R chips a cycle. Where the user's
    // frame starts in the job, the lanes from there on take states
    // stepped from the frame's first state instead.
    typedef enum logic [2:0] {
        P_IDLE,
        P_READ,
        P_WAIT,
        P_JUMP,
        P_STEP,
        P_READY
    } prep_t;

    prep_t               prep;
    prep_t               prep_next;
    logic [2:0]          item;
    logic [2:0]          item_next;
    logic                item_last;
    logic                read_go;
    logic [1:0]          read_mem;
    logic [2:0]          read_word;
    logic [ADDR_W-1:0]   read_addr;
    logic                user_mem;
    logic [1:0]          ret_valid;
    logic [2:0]          ret_item [2];
    logic [1:0]          ret_mem  [2];
    logic [UWORD_W-1:0]  ret_word;
    logic [UWORD_W-1:0]  ret_run_a;
    logic [UWORD_W-1:0]  ret_run_b;
    logic                head_first;
    logic [GAIN_W-1:0]   beta_d;
    logic [GAIN_W-1:0]   beta_c;
    logic [2:0]          head_sf;
    logic [STATE_W-1:0]  run_state_a;
    logic [STATE_W-1:0]  run_state_b;
    logic [6:0]          run_frame_window;
    logic [7:0]          run_phase;
    logic [2:0]          run_sf;
    logic [7:0]          record_phase;
    logic [CODE_W-1:0]   record_x;
    logic [CODE_W-1:0]   record_y;
    logic [FRAME_W-1:0]  frame;
    logic [NUMBER_W-1:0] number;
    logic [STATE_W-1:0]  jump;
    logic [STATE_W-1:0]  jump_next;
    logic [WORD_W-1:0]   job_tap;
    logic [LANE_W_S-1:0] jump_lane;
    logic [LANE_W_S-1:0] jump_lane_next;
    logic [SLOTS-1:0]    captured;
    logic                capture_wait;
    logic                pend_a_valid;
    logic                pend_b_valid;
    logic                epoch_write;

    assign user_mem  = sel_all[prep_user];
    assign item_last = (item == 3'd5) | ((item == 3'd4) & ~head_first);

    // Items: 0 header, 1 both running words, 2 delay of the finger,
    // 3 tap of the finger, 4 slot offset, frame chip and x, 5 y and code
    // number. A user past its first window reads its epoch word as item
    // 4 and stops there. The header has returned by then.
    always_comb begin
        case (item)
            3'd0:    begin read_mem = user_mem ? 2'b10 : 2'b01; read_word = 3'd0; end
            3'd1:    begin read_mem = 2'b11;                    read_word = 3'(RUN_WORD); end
            3'd2:    begin read_mem = user_mem ? 2'b10 : 2'b01; read_word = 3'd2 + 3'(prep_finger); end
            3'd3:    begin read_mem = user_mem ? 2'b10 : 2'b01; read_word = 3'd3 + 3'(prep_finger); end
            3'd4:    begin read_mem = user_mem ? 2'b10 : 2'b01; read_word = 3'd1; end
            default: begin read_mem = user_mem ? 2'b10 : 2'b01; read_word = 3'd2; end
        endcase
        if (item == 3'd4 && !head_first) begin
            read_mem  = 2'b01;
            read_addr = epoch_address(prep_user);
        end else begin
            read_addr = {read_word, prep_user};
        end
    end

    // A cancel job of a user in its first window reads the state that
    // its despread captured, so it waits for that write.
    assign capture_wait = prep_cancel & (~captured[prep_slot] | pend_b_valid);

    // Writes of running states come first, a read waits for its memory.
    assign read_go = (prep == P_READ) & ~capture_wait
                   & ~(read_mem[0] & (pend_a_valid | epoch_write)) & ~(read_mem[1] & pend_b_valid);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ret_valid <= '0;
        end else begin
            ret_valid <= {ret_valid[0], read_go & ~clear};
        end
    end

    always_ff @(posedge clk) begin
        ret_item[0] <= item;
        ret_item[1] <= ret_item[0];
        ret_mem[0]  <= read_mem;
        ret_mem[1]  <= ret_mem[0];
    end

    assign ret_word  = ret_mem[1][1] ? us_rdata[UWORD_W +: UWORD_W] : us_rdata[0 +: UWORD_W];
    assign ret_run_a = us_rdata[0 +: UWORD_W];
    assign ret_run_b = us_rdata[UWORD_W +: UWORD_W];

    // Returned words. A fresh record that loads its code, or that
    // enables a user who was off, opens a new epoch with the code,
    // offset, spreading factor, frame chip and code number of the
    // packet. The epoch word holds the last two at the record's places.
    always_ff @(posedge clk) begin
        if (ret_valid[1]) begin
            case (ret_item[1])
                3'd0: begin
                    head_first <= fresh_all[job_user] & (ret_word[17] | ~prev_all[job_user]);
                    beta_d     <= ret_word[51:48];
                    beta_c     <= ret_word[55:52];
                    head_sf    <= ret_word[58:56];
                end
                3'd1: begin
                    run_state_a      <= ret_run_a[STATE_W-1:0];
                    run_phase        <= ret_run_a[57:50];
                    run_sf           <= ret_run_a[60:58];
                    run_state_b      <= ret_run_b[STATE_W-1:0];
                    run_frame_window <= ret_run_b[56:50];
                end
                3'd2: begin
                    job_delay <= ret_word[38:32];
                end
                3'd3: begin
                    job_tap <= ret_word[WORD_W-1:0];
                end
                3'd4: begin
                    record_phase <= ret_word[7:0];
                    record_x     <= ret_word[56:32];
                    frame        <= ret_word[31:16];
                    number       <= ret_word[63:40];
                end
                default: begin
                    record_y <= ret_word[CODE_W-1:0];
                    number   <= ret_word[63:40];
                end
            endcase
        end
    end

    // Job fields from the returned words
    logic [STATE_W-1:0] start_state;

    assign job_first   = head_first;
    assign job_phase   = head_first ? record_phase : run_phase;
    assign job_sf_sel  = head_first ? head_sf : run_sf;
    assign start_state = prep_cancel ? run_state_b : (head_first ? {record_y, record_x} : run_state_a);

    // A cancel step starts at the first undecided DPCCH boundary, which
    // lies in the window before except at offset 0. A first window
    // cancels from its first boundary, one symbol at offsets above 0.
    always_comb begin
        if (!prep_cancel || job_phase == 8'd0) begin
            job_base = 10'd0;
        end else if (head_first) begin
            job_base = {2'b00, job_phase};
        end else begin
            job_base = {2'b00, job_phase} - 10'd256;
        end
    end

    assign job_limit = (head_first && job_phase != 8'd0) ? 10'd256 : 10'd512;

    // ==============================================================
    // Frame start in the job
    // ==============================================================
    // The job's first chip lies job_frame chips (-255 to 765) after the
    // start of window frame_window of the user's frame. The frame starts
    // in the job where its chip passes 38,400 within the job's 512 chips,
    // or on the job's first chip. A record's loaded state gives way there
    // too when its frame chip is 0.
    logic [6:0]          frame_window;
    logic signed [10:0]  job_frame;
    logic [6:0]          job_window;
    logic [8:0]          boundary_chip;
    logic                boundary;

    assign frame_window  = head_first ? frame[15:9] : run_frame_window;
    assign job_frame     = 11'(frame[8:0]) + 11'($signed(job_base));
    assign boundary_chip = 9'd0 - job_frame[8:0];

    always_comb begin
        case (job_frame[10:9])
            2'b11:   job_window = (frame_window == 7'd0) ? 7'(FRAME_WINDOWS - 1) : frame_window - 7'd1;
            2'b01:   job_window = (frame_window == 7'(FRAME_WINDOWS - 1)) ? 7'd0 : frame_window + 7'd1;
            default: job_window = frame_window;
        endcase
    end

    assign boundary = (job_frame[8:0] == 9'd0) ? (job_window == 7'd0) : (job_window == 7'(FRAME_WINDOWS - 1));

    // The chain takes the frame's first state at the first lane that
    // starts at or after the frame start, stepped on to that lane's
    // first chip. The last lane that starts before it restarts the code
    // itself on the chip before. Where the next lane starts on the frame
    // start, that reload comes after the lane's last chip and is unseen.
    logic                restart_chain;
    logic [8:0]          restart_chip;
    logic [T_W-1:0]      restart_steps;
    logic                restart_inside;
    logic [LANE_W_S-1:0] restart_lane;
    logic [T_W-1:0]      restart_offset;
    logic [9:0]          lane_start;
    logic                divert;

    always_comb begin
        lane_start = '0;
        for (int l = 0; l < LANES; l++) begin
            if (jump_lane == LANE_W_S'(l)) begin
                lane_start = 10'(l * RANGE);
            end
        end
    end

    assign divert = (prep == P_JUMP) & restart_chain & (lane_start >= 10'(restart_chip));

    always_ff @(posedge clk) begin
        if (prep == P_WAIT && !(|ret_valid)) begin
            restart_chain  <= boundary;
            restart_chip   <= boundary_chip;
            restart_inside <= 1'b0;
        end else if (divert) begin
            restart_chain  <= 1'b0;
            restart_steps  <= T_W'(lane_start - 10'(restart_chip));
        end else if (prep == P_JUMP && restart_chain) begin
            restart_inside <= 1'b1;
            restart_lane   <= jump_lane;
            restart_offset <= T_W'(10'(restart_chip) - lane_start - 10'd1);
        end else if (prep == P_STEP) begin
            if (restart_steps >= T_W'(16)) begin
                restart_steps <= restart_steps - T_W'(16);
            end else if (restart_steps >= T_W'(4)) begin
                restart_steps <= restart_steps - T_W'(4);
            end else if (restart_steps != '0) begin
                restart_steps <= restart_steps - T_W'(1);
            end
        end
    end

    assign state_next = jump;

    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            state_load[l] = (prep == P_JUMP) & ~divert & (jump_lane == LANE_W_S'(l));
        end
    end

    // Prepared job, taken at job_start
    logic job_ready;

    assign job_ready    = prep == P_READY;
    assign prep_advance = job_start;

    always_comb begin
        prep_next      = prep;
        item_next      = item;
        jump_lane_next = jump_lane;
        case (prep)
            P_IDLE: begin
                if (state == S_RUN && prep_more) begin
                    prep_next = P_READ;
                    item_next = '0;
                end
            end
            P_READ: begin
                if (read_go) begin
                    item_next = item + 3'd1;
                    if (item_last) begin
                        prep_next = P_WAIT;
                    end
                end
            end
            P_WAIT: begin
                if (!(|ret_valid)) begin
                    prep_next      = P_JUMP;
                    jump_lane_next = '0;
                end
            end
            P_JUMP: begin
                if (divert) begin
                    prep_next = P_STEP;
                end else begin
                    jump_lane_next = jump_lane + LANE_W_S'(1);
                    if (jump_lane == LANE_W_S'(LANES - 1)) begin
                        prep_next = P_READY;
                    end
                end
            end
            P_STEP: begin
                if (restart_steps == '0) begin
                    prep_next = P_JUMP;
                end
            end
            P_READY: begin
                if (job_start) begin
                    prep_next = P_IDLE;
                end
            end
            default: begin
                prep_next = P_IDLE;
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prep      <= P_IDLE;
            item      <= '0;
            jump_lane <= '0;
        end else if (clear) begin
            prep      <= P_IDLE;
            item      <= '0;
            jump_lane <= '0;
        end else begin
            prep      <= prep_next;
            item      <= item_next;
            jump_lane <= jump_lane_next;
        end
    end

    // Steps of 16, 4 and 1 chips keep each to one level of XOR gates.
    always_comb begin
        jump_next = jump;
        if (prep == P_WAIT) begin
            jump_next = start_state;
        end else if (divert) begin
            jump_next = frame_start(number);
        end else if (prep == P_JUMP) begin
            jump_next = advance(jump, RANGE);
        end else if (prep == P_STEP) begin
            if (restart_steps >= T_W'(16)) begin
                jump_next = advance(jump, 16);
            end else if (restart_steps >= T_W'(4)) begin
                jump_next = advance(jump, 4);
            end else if (restart_steps != '0) begin
                jump_next = advance(jump, 1);
            end
        end
    end

    always_ff @(posedge clk) begin
        jump <= jump_next;
    end

    // Fields that stay with the prepared job
    always_ff @(posedge clk) begin
        if (prep == P_IDLE && state == S_RUN && prep_more) begin
            job_cancel <= prep_cancel;
            job_head   <= prep_finger == 2'd0;
            job_tail   <= user_done;
            job_slot   <= prep_slot;
            job_user   <= prep_user;
        end
    end

    // ==============================================================
    // Steps
    // ==============================================================
    // Jobs of a step follow one another without a gap. The despread of
    // the next group waits until the last cancel write has landed.
    logic             running;
    logic [T_W-1:0]   job_cycle;
    logic [2:0]       quiet_cycles;
    logic             job_lead;
    logic             job_end;
    logic             lanes_free;

    always_ff @(posedge clk) begin
        if (prep == P_IDLE && state == S_RUN && prep_more) begin
            job_lead <= group_lead;
        end
    end

    assign job_end    = running & (job_cycle == T_W'(RANGE - 1));
    assign lanes_free = ~running | job_end;
    assign job_start  = job_ready & lanes_free & (state == S_RUN)
                      & (job_cancel ? dec_ready : ((~job_lead | (~running & quiet_cycles >= 3'd4))
                                                   & (~job_head | comb_user_ready)));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running      <= 1'b0;
            job_cycle    <= '0;
            quiet_cycles <= '0;
            pass_cancel  <= 1'b0;
        end else if (clear) begin
            running      <= 1'b0;
            job_cycle    <= '0;
            quiet_cycles <= '0;
            pass_cancel  <= 1'b0;
        end else begin
            if (job_start) begin
                running     <= 1'b1;
                job_cycle   <= '0;
                pass_cancel <= job_cancel;
            end else if (job_end) begin
                running <= 1'b0;
            end else if (running) begin
                job_cycle <= job_cycle + T_W'(1);
            end
            if (running) begin
                quiet_cycles <= '0;
            end else if (quiet_cycles != 3'd7) begin
                quiet_cycles <= quiet_cycles + 3'd1;
            end
        end
    end

    assign pass_run = running;

    // ==============================================================
    // Running code states
    // ==============================================================
    // The last lane ends each job R - LAST chips early, holding the state
    // 512 chips on. After a user's last despread job that is the state
    // at the next window; after its last cancel job the state at the
    // next cancel step, except in a first window with an offset, which
    // cancels one symbol and takes the state captured 256 chips in.
    // The despread of a first window captures the state at its first
    // DPCCH boundary as the cancel state of this window.
    logic                run_cancel;
    logic                run_first;
    logic                run_head;
    logic                run_tail;
    logic [USER_W-1:0]   run_user;
    logic [SLOT_W-1:0]   run_slot;
    logic [7:0]          run_job_phase;
    logic [2:0]          run_job_sf;
    logic [6:0]          run_job_window;
    logic [6:0]          next_window;
    logic [7:0]          run_job_frame;
    logic [NUMBER_W-1:0] run_job_number;
    logic                run_restart;
    logic [LANE_W_S-1:0] run_restart_lane;
    logic [T_W-1:0]      run_restart_offset;
    logic [STATE_W-1:0]  captured_state;
    logic [STATE_W-1:0]  cancel_state;
    logic [STATE_W-1:0]  last_state;
    logic [USER_W-1:0]   pend_a_user;
    logic [USER_W-1:0]   pend_b_user;
    logic [USER_W-1:0]   pend_b_user_next;
    logic [UWORD_W-1:0]  pend_a_data;
    logic [UWORD_W-1:0]  pend_b_data;
    logic [UWORD_W-1:0]  pend_b_data_next;

    always_comb begin
        captured_state = '0;
        for (int l = 0; l < LANES; l++) begin
            captured_state = captured_state | (lane_capture[l] ? lane_state[l*STATE_W +: STATE_W] : '0);
        end
    end

    assign last_state = lane_state[(LANES-1)*STATE_W +: STATE_W];

    always_ff @(posedge clk) begin
        if (job_start) begin
            run_cancel    <= job_cancel;
            run_first     <= job_first;
            run_head      <= job_head;
            run_tail      <= job_tail;
            run_user      <= job_user;
            run_slot      <= job_slot;
            run_job_phase <= job_phase;
            run_job_sf    <= job_sf_sel;
        end
        if (running && run_cancel && (|lane_capture)) begin
            cancel_state <= captured_state;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pend_a_valid <= 1'b0;
            pend_b_valid <= 1'b0;
            captured     <= '0;
        end else if (clear) begin
            pend_a_valid <= 1'b0;
            pend_b_valid <= 1'b0;
            captured     <= '0;
        end else begin
            pend_a_valid <= job_end & ~run_cancel & run_tail;
            pend_b_valid <= (job_end & run_cancel & run_tail)
                          | (running & ~run_cancel & run_first & run_head & (|lane_capture));
            if (job_start && !job_cancel && job_lead) begin
                captured <= '0;
            end else if (job_end && !run_cancel && run_head) begin
                captured[run_slot] <= 1'b1;
            end
        end
    end

    // Running word b also holds the user's window of its frame, which
    // counts on at the end of each window.
    assign next_window = (run_job_window == 7'(FRAME_WINDOWS - 1)) ? 7'd0 : run_job_window + 7'd1;

    always_comb begin
        pend_b_user_next = pend_b_user;
        pend_b_data_next = pend_b_data;
        if (job_end && run_cancel && run_tail) begin
            pend_b_user_next = run_user;
            pend_b_data_next = {7'd0, next_window, (run_first && run_job_phase != 8'd0) ? cancel_state : last_state};
        end else if (running && !run_cancel && run_first && run_head && (|lane_capture)) begin
            pend_b_user_next = run_user;
            pend_b_data_next = {7'd0, run_job_window, captured_state};
        end
    end

    always_ff @(posedge clk) begin
        if (job_start) begin
            run_job_window     <= frame_window;
            run_job_frame      <= frame[8:1];
            run_job_number     <= number;
            run_restart        <= restart_inside;
            run_restart_lane   <= restart_lane;
            run_restart_offset <= restart_offset;
        end
    end

    always_ff @(posedge clk) begin
        if (job_end && !run_cancel && run_tail) begin
            pend_a_user <= run_user;
            pend_a_data <= {3'd0, run_job_sf, run_job_phase, last_state};
        end
        pend_b_user <= pend_b_user_next;
        pend_b_data <= pend_b_data_next;
    end

    assign writes_pending = pend_a_valid | pend_b_valid;

    // The first window of an epoch writes the epoch word, once its last
    // despread job ends.
    assign epoch_write = job_end & ~run_cancel & run_tail & run_first;

    // ==============================================================
    // Frame start on the lanes
    // ==============================================================
    // Every lane counts the same chips of a job, so the chip before the
    // frame start is found here and the lane that holds it is told.
    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            code_restart[l] = running & run_restart & (run_restart_lane == LANE_W_S'(l))
                            & (job_cycle == run_restart_offset);
        end
    end

    assign code_number = run_job_number;

    // ==============================================================
    // Tap and products beside the chips
    // ==============================================================
    // The lanes weight a chip with the tap four edges after its issue
    // and regenerate it three edges after, so both follow the job there
    // and no lane keeps its own copy.
    logic [3:0]         start_pipe;
    logic [WORD_W-1:0]  run_tap;
    logic [GAIN_W-1:0]  run_beta_d;
    logic [GAIN_W-1:0]  run_beta_c;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_pipe <= '0;
        end else if (clear) begin
            start_pipe <= '0;
        end else begin
            start_pipe <= {start_pipe[2:0], job_start};
        end
    end

    always_ff @(posedge clk) begin
        if (job_start) begin
            run_tap    <= job_tap;
            run_beta_d <= beta_d;
            run_beta_c <= beta_c;
        end
        if (start_pipe[3]) begin
            weight_tap <= run_tap;
        end
    end

    // Regeneration products. With hs = hI + hQ and hd = hI - hQ of an
    // antenna, the entries are hd bd -+ hs bc and hs bd +- hd bc.
    always_ff @(posedge clk) begin
        if (start_pipe[2]) begin
            for (int a = 0; a < 2; a++) begin
                logic signed [8:0]       hs;
                logic signed [8:0]       hd;
                logic signed [PRE_W-1:0] hd_bd;
                logic signed [PRE_W-1:0] hs_bc;
                logic signed [PRE_W-1:0] hs_bd;
                logic signed [PRE_W-1:0] hd_bc;
                hs    = 9'($signed(run_tap[16*a +: 8])) + 9'($signed(run_tap[16*a+8 +: 8]));
                hd    = 9'($signed(run_tap[16*a +: 8])) - 9'($signed(run_tap[16*a+8 +: 8]));
                hd_bd = PRE_W'(hd) * $signed({1'b0, run_beta_d});
                hs_bc = PRE_W'(hs) * $signed({1'b0, run_beta_c});
                hs_bd = PRE_W'(hs) * $signed({1'b0, run_beta_d});
                hd_bc = PRE_W'(hd) * $signed({1'b0, run_beta_c});
                regen_products[PRE_W*(4*a+0) +: PRE_W] <= hd_bd - hs_bc;
                regen_products[PRE_W*(4*a+1) +: PRE_W] <= hd_bd + hs_bc;
                regen_products[PRE_W*(4*a+2) +: PRE_W] <= hs_bd + hd_bc;
                regen_products[PRE_W*(4*a+3) +: PRE_W] <= hs_bd - hd_bc;
            end
        end
    end

    // ==============================================================
    // User state ports
    // ==============================================================
    always_comb begin
        us_en    = '0;
        us_we    = '0;
        us_addr  = '0;
        us_wdata = '0;
        if (state == S_RANK) begin
            us_en[sel_all[rank_user]] = rank_issue;
            us_addr = {2{3'd0, rank_user}};
        end else begin
            if (pend_a_valid) begin
                us_en[0]               = 1'b1;
                us_we[0]               = 1'b1;
                us_addr[0 +: ADDR_W]   = {3'(RUN_WORD), pend_a_user};
                us_wdata[0 +: UWORD_W] = pend_a_data;
            end else if (epoch_write) begin
                us_en[0]               = 1'b1;
                us_we[0]               = 1'b1;
                us_addr[0 +: ADDR_W]   = epoch_address(run_user);
                us_wdata[0 +: UWORD_W] = {run_job_number, 15'd0, run_job_frame, 17'd0};
            end else if (read_go && read_mem[0]) begin
                us_en[0]             = 1'b1;
                us_addr[0 +: ADDR_W] = read_addr;
            end
            if (pend_b_valid) begin
                us_en[1]                     = 1'b1;
                us_we[1]                     = 1'b1;
                us_addr[ADDR_W +: ADDR_W]    = {3'(RUN_WORD), pend_b_user};
                us_wdata[UWORD_W +: UWORD_W] = pend_b_data;
            end else if (read_go && read_mem[1]) begin
                us_en[1]                  = 1'b1;
                us_addr[ADDR_W +: ADDR_W] = read_addr;
            end
        end
    end

    // ==============================================================
    // Sequence
    // ==============================================================
    // The window ends once no job is left, the last cancel write has
    // landed and the combiner has written the last user out.
    assign run_over = ~prep_more & (prep == P_IDLE) & ~running & (quiet_cycles >= 3'd6) & (&lane_idle);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= S_IDLE;
        end else if (clear) begin
            state <= S_IDLE;
        end else begin
            case (state)
                S_IDLE: begin
                    if (window_start) begin
                        state <= S_COMMIT;
                    end
                end
                S_COMMIT: begin
                    state <= S_RANK;
                end
                S_RANK: begin
                    if (rank_done) begin
                        state <= S_RUN;
                    end
                end
                S_RUN: begin
                    if (run_over) begin
                        state <= S_END;
                    end
                end
                S_END: begin
                    if (window_end) begin
                        state <= S_IDLE;
                    end
                end
                default: begin
                    state <= S_IDLE;
                end
            endcase
        end
    end

    // ==============================================================
    // Checks
    // ==============================================================
    a_capture: assert property (@(posedge clk) disable iff (clear) $onehot0(lane_capture))
        else $error("scheduler: lanes %b capture a code state in one cycle", lane_capture);

    // Jobs of a step follow one another, so they subtract in list order
    a_back_to_back: assert property (@(posedge clk) disable iff (clear)
        job_start |-> (!running || job_end))
        else $error("scheduler: job started while the one before runs");

    a_decisions: assert property (@(posedge clk) disable iff (clear)
        (job_start && job_cancel) |-> dec_ready)
        else $error("scheduler: cancel job of slot %0d before its decisions", job_slot);

    // A capture may replace the data of a running state write in the
    // cycle that write lands, never earlier.
    a_pending: assert property (@(posedge clk) disable iff (clear)
        pend_b_valid |-> (us_we[1] && us_addr[ADDR_W +: ADDR_W] == {3'(RUN_WORD), pend_b_user}))
        else $error("scheduler: running state write of user %0d overtaken", pend_b_user);

endmodule
