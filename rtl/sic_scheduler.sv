// ------------------------------------------------------------------
// sic_scheduler.sv   Window, group and pass sequencing
// ------------------------------------------------------------------

module sic_scheduler
    import sic_pkg::ADDR_W, sic_pkg::UWORD_W, sic_pkg::USERS, sic_pkg::USER_W, sic_pkg::WIN_W,
           sic_pkg::LANE_W, sic_pkg::RUN_WORD, sic_pkg::LOAD_W01, sic_pkg::LOAD_RUN_A,
           sic_pkg::LOAD_RUN_B, sic_pkg::LOAD_W23, sic_pkg::LOAD_W45, sic_pkg::LOAD_FINGER,
           sic_pkg::LOAD_IDLE, sic_pkg::FINGERS;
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

    // lane loads
    output logic [LANES-1:0]         load_common,
    output logic [LANES-1:0]         load_delay,
    output logic [LANES-1:0]         load_tap,
    output logic [2:0]               load_kind,
    output logic [UWORD_W-1:0]       load_word,
    output logic                     load_code,
    output logic                     load_keep,
    output logic                     load_first,
    output logic [LANE_W-1:0]        load_slot,
    input  logic [LANES*UWORD_W-1:0] lane_run_a,
    input  logic [LANES*UWORD_W-1:0] lane_run_b,
    input  logic [LANES-1:0]         lane_idle,

    // passes
    output logic                     pass_run,
    output logic                     pass_cancel,
    output logic [9:0]               pass_cycle,
    output logic [1:0]               window_slot,

    // combiner
    output logic                     slot_load,
    output logic [LANE_W-1:0]        slot_index,
    output logic [USER_W-1:0]        slot_user,
    output logic [1:0]               slot_fingers,
    output logic [2:0]               slot_sf_sel,
    output logic [7:0]               slot_offset,
    output logic                     slot_first,
    output logic                     finish,
    output logic                     pair,
    input  logic                     comb_busy,
    input  logic                     comb_decided,

    // finished windows
    output logic                     window_done,
    output logic [WIN_W-1:0]         done_window,
    output logic [USERS-1:0]         done_users,
    output logic                     window_final,
    output logic [1:0]               final_slot
);

    localparam int LANE_COUNT_W = 5;
    localparam int POS_W        = 5;
    localparam int FINGER_W     = $clog2(FINGERS + 1);

    typedef enum logic [3:0] {
        S_IDLE,
        S_COMMIT,
        S_RANK,
        S_GROUP,
        S_LOAD,
        S_START,
        S_DESPREAD,
        S_CANCEL,
        S_NEXT,
        S_END
    } state_t;

    state_t state;

    // ==============================================================
    // Window counters
    // ==============================================================
    // Ready windows queue up by number, since abandoned windows leave
    // gaps. The symbol store pair alternates with every processed window.
    logic [WIN_W-1:0] ready_queue [4];
    logic [2:0]       ready_count;
    logic [1:0]       pairs_free;
    logic             has_previous;
    logic             has_last;
    logic             gap_seen;
    logic             flush;
    logic [WIN_W-1:0] window;
    logic [WIN_W-1:0] last_window;
    logic             restart;
    logic [1:0]       previous;
    logic [USERS-1:0] enabled_prev;
    logic [USERS-1:0] enabled_now;
    logic             window_start;
    logic             window_end;

    assign window_start = (state == S_IDLE) & (ready_count != 3'd0) & (pairs_free != 2'd0);
    assign window_end   = (state == S_END) & ~comb_busy;

    // No window after a gap reaches back into the last window processed
    // before it, so that window is final once every window made ready
    // ahead of the gap is done. Waiting for the next window instead
    // would hold its slot, which a window after the gap may need.
    assign flush = (state == S_IDLE) & gap_seen & (ready_count == 3'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_count  <= '0;
            pairs_free   <= 2'd2;
            pair         <= 1'b0;
            has_previous <= 1'b0;
            has_last     <= 1'b0;
            gap_seen     <= 1'b0;
            enabled_prev <= '0;
        end else if (clear) begin
            ready_count  <= '0;
            pairs_free   <= 2'd2;
            pair         <= 1'b0;
            has_previous <= 1'b0;
            has_last     <= 1'b0;
            gap_seen     <= 1'b0;
            enabled_prev <= '0;
        end else begin
            ready_count <= ready_count + 3'(window_ready) - 3'(window_start);
            pairs_free  <= pairs_free + 2'(pair_free) - 2'(window_start);
            if (window_end) begin
                pair         <= ~pair;
                has_previous <= 1'b1;
                has_last     <= 1'b1;
                enabled_prev <= enabled_now;
            end else if (commit && restart) begin
                enabled_prev <= '0;
            end
            if (flush) begin
                has_previous <= 1'b0;
            end
            if (window_gap) begin
                gap_seen <= 1'b1;
            end else if (flush) begin
                gap_seen <= 1'b0;
            end
        end
    end

    logic [1:0] ready_tail;

    assign ready_tail = window_start ? 2'(ready_count - 3'd1) : 2'(ready_count);

    always_ff @(posedge clk) begin
        if (window_start) begin
            window <= ready_queue[0];
            for (int i = 0; i < 3; i++) begin
                ready_queue[i] <= ready_queue[i+1];
            end
        end
        if (window_ready) begin
            ready_queue[ready_tail] <= ready_window;
        end
        if (window_end) begin
            previous    <= window[1:0];
            last_window <= window;
        end
    end

    // A window that does not follow the last one processed comes after
    // an abandoned window, and starts every user afresh.
    assign restart        = has_last & (window != last_window + WIN_W'(1));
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
    logic              rank_issue;
    logic [1:0]        rank_ret;
    logic [USER_W-1:0] rank_ret_user [2];
    logic [1:0]        rank_ret_mem;
    logic               rank_on;
    logic [15:0]        rank_power;
    logic [1:0]         rank_fingers;
    logic              rank_enable;
    logic              rank_done;

    assign rank_issue  = (state == S_RANK) & (rank_user < USER_W'(USERS));
    // Header word: enable in bit 16, power in 47:32, fingers - 1 in 61:60
    assign rank_on      = us_rdata[rank_ret_mem[1]*UWORD_W + 16];
    assign rank_power   = us_rdata[rank_ret_mem[1]*UWORD_W + 32 +: 16];
    assign rank_fingers = us_rdata[rank_ret_mem[1]*UWORD_W + 60 +: 2];
    assign rank_enable  = rank_ret[1] & rank_on;
    assign rank_done   = (state == S_RANK) & (rank_user == USER_W'(USERS)) & ~(|rank_ret);

    always_comb begin
        for (int i = 0; i < USERS; i++) begin
            list_ahead[i] = list_valid[i] & (list_power[i] >= rank_power);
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
            rank_ret <= {rank_ret[0], rank_issue & known_all[rank_user]};
            if (state == S_COMMIT) begin
                rank_user   <= '0;
                list_valid  <= '0;
                enabled_now <= '0;
            end else if (rank_issue) begin
                rank_user <= rank_user + USER_W'(1);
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

    // ==============================================================
    // Groups and loads
    // ==============================================================
    // A user's record is read word by word: header and gains, the two
    // running words, slot offset and x, y, then one word per finger
    // with its tap and the next finger's delay.
    logic [POS_W-1:0]        position;
    logic [LANE_COUNT_W-1:0] lanes_used;
    logic [LANE_W:0]         group_slots;
    logic [USER_W-1:0]       group_user [8];
    logic [LANE_W-1:0]       group_base [8];
    logic [USER_W-1:0]       cur_user;
    logic [FINGER_W-1:0]     cur_nf;
    logic [LANE_W-1:0]       cur_base;
    logic [3:0]              item;
    logic                    list_end;
    logic                    item_last;
    logic [FINGER_W-1:0]     next_nf;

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

    logic [POS_W-1:0] after_position;

    assign after_position = position + POS_W'(1);
    assign list_end       = ~list_valid_all[position];
    assign next_nf        = FINGER_W'(list_nf_all[position]) + FINGER_W'(1);
    assign item_last = item == 4'(4) + 4'(cur_nf);

    // The next user joins the group if its fingers fit the lanes left.
    logic       fits_after;
    logic [FINGER_W-1:0] after_nf;
    logic       after_end;

    assign after_end  = ~list_valid_all[after_position];
    assign after_nf   = FINGER_W'(list_nf_all[after_position]) + FINGER_W'(1);
    assign fits_after = ~after_end
                      & (LANE_COUNT_W'(lanes_used) + LANE_COUNT_W'(cur_nf) + LANE_COUNT_W'(after_nf)
                         <= LANE_COUNT_W'(LANES));

    // Read issue: item 0 W0, 1 RUN_A, 2 RUN_B, 3 W1, 4 W2, 5 + f W(3 + f)
    logic       read_valid;
    logic [1:0] read_mem;
    logic [2:0] read_word;
    logic       user_mem;

    assign user_mem   = sel_all[cur_user];
    assign read_valid = state == S_LOAD;

    always_comb begin
        case (item)
            4'd0:    begin read_mem = 2'(user_mem); read_word = 3'd0; end
            4'd1:    begin read_mem = 2'd0;         read_word = 3'(RUN_WORD); end
            4'd2:    begin read_mem = 2'd1;         read_word = 3'(RUN_WORD); end
            4'd3:    begin read_mem = 2'(user_mem); read_word = 3'd1; end
            default: begin read_mem = 2'(user_mem); read_word = 3'(item - 4'd2); end
        endcase
    end

    // Return pipeline, two cycles behind the read
    logic [1:0]        ret_valid;
    logic [3:0]        ret_item  [2];
    logic [1:0]        ret_mem   [2];
    logic [LANE_W-1:0] ret_base  [2];
    logic [FINGER_W-1:0] ret_nf  [2];
    logic [LANE_W-1:0] ret_slot  [2];
    logic [USER_W-1:0] ret_user  [2];
    logic              ret_last  [2];
    logic [UWORD_W-1:0] ret_word;

    assign ret_word = us_rdata[ret_mem[1][0]*UWORD_W +: UWORD_W];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ret_valid <= '0;
        end else begin
            ret_valid <= {ret_valid[0], read_valid & ~clear};
        end
    end

    always_ff @(posedge clk) begin
        ret_item[0] <= item;
        ret_mem[0]  <= read_mem;
        ret_base[0] <= cur_base;
        ret_nf[0]   <= cur_nf;
        ret_slot[0] <= group_slots[LANE_W-1:0];
        ret_user[0] <= cur_user;
        ret_last[0] <= item_last;
        for (int s = 1; s < 2; s++) begin
            ret_item[s] <= ret_item[s-1];
            ret_mem[s]  <= ret_mem[s-1];
            ret_base[s] <= ret_base[s-1];
            ret_nf[s]   <= ret_nf[s-1];
            ret_slot[s] <= ret_slot[s-1];
            ret_user[s] <= ret_user[s-1];
            ret_last[s] <= ret_last[s-1];
        end
    end

    // Flags of the user whose words return. A fresh record that loads
    // its code, or that enables a user who was off, opens a new epoch
    // with the code, offset and spreading factor of the packet.
    logic       flag_first;
    logic       head_first;
    logic [2:0] user_sf;
    logic [7:0] user_phase;

    assign head_first = fresh_all[ret_user[1]] & (ret_word[17] | ~prev_all[ret_user[1]]);

    always_ff @(posedge clk) begin
        if (ret_valid[1]) begin
            case (ret_item[1])
                4'd0: begin
                    flag_first <= head_first;
                    user_sf    <= ret_word[58:56];
                end
                4'd1: begin
                    if (!flag_first) begin
                        user_phase <= ret_word[57:50];
                        user_sf    <= ret_word[60:58];
                    end
                end
                4'd3: begin
                    if (flag_first) begin
                        user_phase <= ret_word[7:0];
                    end
                end
                default: begin
                end
            endcase
        end
    end

    // Lane strobes
    logic [LANES-1:0] user_lanes;
    logic             idle_strobe;

    assign idle_strobe = state == S_GROUP;

    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            user_lanes[l] = (3'(l) >= ret_base[1]) & (4'(l) < 4'(ret_base[1]) + 4'(ret_nf[1]));
        end
    end

    always_comb begin
        load_common = '0;
        load_delay  = '0;
        load_tap    = '0;
        load_kind   = LOAD_IDLE;
        if (idle_strobe) begin
            load_common = '1;
        end else if (ret_valid[1]) begin
            case (ret_item[1])
                4'd0: begin
                    load_common = user_lanes;
                    load_kind   = LOAD_W01;
                end
                4'd1: begin
                    load_common = user_lanes;
                    load_kind   = LOAD_RUN_A;
                end
                4'd2: begin
                    load_common = user_lanes;
                    load_kind   = LOAD_RUN_B;
                end
                4'd3: begin
                    load_common = user_lanes;
                    load_kind   = LOAD_W23;
                end
                4'd4: begin
                    load_common = user_lanes;
                    load_kind   = LOAD_W45;
                    for (int l = 0; l < LANES; l++) begin
                        load_delay[l] = 3'(l) == ret_base[1];
                    end
                end
                default: begin
                    load_kind = LOAD_FINGER;
                    for (int l = 0; l < LANES; l++) begin
                        load_tap[l]   = 4'(l) == 4'(ret_base[1]) + ret_item[1] - 4'd5;
                        load_delay[l] = (4'(l) == 4'(ret_base[1]) + ret_item[1] - 4'd4) & user_lanes[l];
                    end
                end
            endcase
        end
    end

    assign load_word  = ret_word;
    assign load_first = (ret_item[1] == 4'd0) ? head_first : flag_first;
    assign load_keep  = ~load_first;
    assign load_code  = flag_first;
    assign load_slot  = ret_slot[1];

    // Combiner slot, once the user's last word is in
    assign slot_load    = ret_valid[1] & ret_last[1];
    assign slot_index   = ret_slot[1];
    assign slot_user    = ret_user[1];
    assign slot_fingers = 2'(ret_nf[1] - FINGER_W'(1));
    assign slot_sf_sel  = user_sf;
    assign slot_offset  = user_phase;
    assign slot_first   = flag_first;

    // ==============================================================
    // Write-back of the running state
    // ==============================================================
    // The lanes hold the next code states of their users once the cancel
    // pass is over, one user a cycle goes back to both memories.
    logic [LANE_W:0]   write_slot;
    logic              write_busy;
    logic [UWORD_W-1:0] write_run_a;
    logic [UWORD_W-1:0] write_run_b;

    assign write_busy  = (state == S_NEXT) & (write_slot != group_slots);
    assign write_run_a = lane_run_a[group_base[write_slot[LANE_W-1:0]]*UWORD_W +: UWORD_W];
    assign write_run_b = lane_run_b[group_base[write_slot[LANE_W-1:0]]*UWORD_W +: UWORD_W];

    // ==============================================================
    // User state ports
    // ==============================================================
    always_comb begin
        us_en    = '0;
        us_we    = '0;
        us_addr  = '0;
        us_wdata = '0;
        case (state)
            S_RANK: begin
                us_en[sel_all[rank_user]] = rank_issue;
                us_addr = {2{3'd0, rank_user}};
            end
            S_LOAD: begin
                us_en[read_mem[0]] = 1'b1;
                us_addr = {2{read_word, cur_user}};
            end
            S_NEXT: begin
                us_en    = {2{write_busy}};
                us_we    = 2'b11;
                us_addr  = {2{3'(RUN_WORD), group_user[write_slot[LANE_W-1:0]]}};
                us_wdata = {write_run_b, write_run_a};
            end
            default: begin
            end
        endcase
    end

    // ==============================================================
    // Sequence
    // ==============================================================
    logic             lanes_done;
    logic             group_first;

    assign lanes_done = &lane_idle;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state                <= S_IDLE;
            position             <= '0;
            lanes_used           <= '0;
            group_slots          <= '0;
            item                 <= '0;
            pass_run             <= 1'b0;
            pass_cancel          <= 1'b0;
            pass_cycle           <= '0;
            write_slot           <= '0;
            finish               <= 1'b0;
            group_first          <= 1'b0;
        end else if (clear) begin
            state                <= S_IDLE;
            position             <= '0;
            lanes_used           <= '0;
            group_slots          <= '0;
            item                 <= '0;
            pass_run             <= 1'b0;
            pass_cancel          <= 1'b0;
            pass_cycle           <= '0;
            write_slot           <= '0;
            finish               <= 1'b0;
            group_first          <= 1'b0;
        end else begin
            finish      <= 1'b0;
            if (slot_load && slot_first) begin
                group_first <= 1'b1;
            end
            pass_cycle  <= pass_cycle + 10'd1;
            case (state)
                S_IDLE: begin
                    if (window_start) begin
                        state <= S_COMMIT;
                    end
                end
                S_COMMIT: begin
                    state    <= S_RANK;
                    position <= '0;
                end
                S_RANK: begin
                    if (rank_done) begin
                        state <= S_GROUP;
                    end
                end
                S_GROUP: begin
                    lanes_used  <= '0;
                    group_slots <= '0;
                    group_first <= 1'b0;
                    if (list_end) begin
                        state <= S_END;
                    end else begin
                        state    <= S_LOAD;
                        item     <= '0;
                        cur_user <= list_user_all[position];
                        cur_nf   <= next_nf;
                        cur_base <= '0;
                    end
                end
                S_LOAD: begin
                    if (item_last) begin
                        item        <= '0;
                        position    <= position + POS_W'(1);
                        lanes_used  <= lanes_used + LANE_COUNT_W'(cur_nf);
                        group_slots <= group_slots + (LANE_W + 1)'(1);
                        group_user[group_slots[LANE_W-1:0]] <= cur_user;
                        group_base[group_slots[LANE_W-1:0]] <= cur_base;
                        if (fits_after) begin
                            cur_user <= list_user_all[after_position];
                            cur_nf   <= after_nf;
                            cur_base <= cur_base + LANE_W'(cur_nf);
                        end else begin
                            state <= S_START;
                        end
                    end else begin
                        item <= item + 4'd1;
                    end
                end
                S_START: begin
                    if (!(|ret_valid) && !slot_load && !comb_busy) begin
                        state       <= S_DESPREAD;
                        pass_run    <= 1'b1;
                        pass_cancel <= 1'b0;
                        pass_cycle  <= '0;
                    end
                end
                S_DESPREAD: begin
                    // Every lane has issued its last chip by cycle 520. The
                    // decisions of a steady window come long before the
                    // cancel pass reads them, those of a first window may not.
                    if (pass_cycle >= 10'd520 && (comb_decided || !group_first)) begin
                        finish      <= 1'b1;
                        pass_cancel <= 1'b1;
                        pass_cycle  <= '0;
                        write_slot  <= '0;
                        state       <= S_CANCEL;
                    end
                end
                S_CANCEL: begin
                    if (pass_cycle > 10'd16 && lanes_done) begin
                        pass_run    <= 1'b0;
                        pass_cancel <= 1'b0;
                        state       <= S_NEXT;
                    end
                end
                S_NEXT: begin
                    if (write_busy) begin
                        write_slot <= write_slot + (LANE_W + 1)'(1);
                    end else if (!comb_busy) begin
                        state <= S_GROUP;
                    end
                end
                S_END: begin
                    if (!comb_busy) begin
                        state <= S_IDLE;
                    end
                end
                default: begin
                    state <= S_IDLE;
                end
            endcase
        end
    end

endmodule
