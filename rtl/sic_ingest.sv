// ------------------------------------------------------------------
// sic_ingest.sv   Input stream, framing and configuration packets
// ------------------------------------------------------------------

module sic_ingest
    import sic_pkg::*;
(
    // front end
    input  logic                clk_fe,
    input  logic                fe_rst_n,
    input  logic                in_valid,
    output logic                in_ready,
    input  logic [WORD_W-1:0]   in_data,
    input  logic                in_tag,
    input  logic                in_first,
    input  logic                in_last,

    // core
    input  logic                clk,
    input  logic                rst_n,
    input  logic                fifo_rst_n,
    input  logic                clear,
    input  logic                scan_en,
    output logic                fe_running,

    // sample writes to the residual banks
    output logic                sample_valid,
    output logic [2:0]          sample_bank,
    output logic [ADDR_W-1:0]   sample_addr,
    output logic [WORD_W-1:0]   sample_data,
    input  logic                sample_ready,

    // window slots and progress
    input  logic                slot_free,
    input  logic [1:0]          free_slot,
    output logic                window_ready,
    output logic [WIN_W-1:0]    ready_window,
    output logic                window_gap,

    // configuration
    output logic                cfg_valid,
    output logic [USER_W-1:0]   cfg_user,
    output logic [2:0]          cfg_word,
    output logic [UWORD_W-1:0]  cfg_data,
    input  logic                cfg_ready,
    output logic                cfg_done,
    output logic [WIN_W-1:0]    cfg_window,
    output logic [USERS-1:0]    cfg_dropped,
    output logic [USER_W-1:0]   query_user,
    input  logic                query_pending,

    // status events
    output logic                status_valid,
    output logic [3:0]          status_code,
    output logic [USER_W-1:0]   status_user,
    output logic [WIN_W-1:0]    status_window,
    input  logic                status_ready
);

    localparam int PACKET_WORDS = 13;

    // ==============================================================
    // Front-end reset seen by the core
    // ==============================================================
    // The level reads as in reset until two core edges after the core
    // reset, so a power-up with both resets reports the core reset alone.
    logic fe_alive;

    always_ff @(posedge clk_fe or negedge fe_rst_n) begin
        if (!fe_rst_n) begin
            fe_alive <= 1'b0;
        end else begin
            fe_alive <= 1'b1;
        end
    end

    sic_sync u_fe_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (fe_alive),
        .q     (fe_running)
    );

    // ==============================================================
    // Input buffer across the clock domains
    // ==============================================================
    logic                head_valid;
    logic                head_ready;
    logic [WORD_W+2:0]   head;
    logic [WORD_W-1:0]   head_data;
    logic                head_tag;
    logic                head_first;
    logic                head_last;

    sic_async_fifo #(
        .WIDTH (WORD_W + 3),
        .DEPTH (FIFO_DEPTH)
    ) u_fifo (
        .wr_clk   (clk_fe),
        .wr_rst_n (fe_rst_n),
        .wr_valid (in_valid),
        .wr_ready (in_ready),
        .wr_data  ({in_tag, in_first, in_last, in_data}),
        .rd_clk   (clk),
        .rd_rst_n (fifo_rst_n),
        .rd_valid (head_valid),
        .rd_ready (head_ready),
        .rd_data  (head)
    );

    assign head_tag   = head[WORD_W+2];
    assign head_first = head[WORD_W+1];
    assign head_last  = head[WORD_W];
    assign head_data  = head[WORD_W-1:0];

    // ==============================================================
    // State
    // ==============================================================
    logic              synced;
    logic              synced_next;
    logic [WIN_W-1:0]  in_window;
    logic [WIN_W-1:0]  in_window_next;
    logic [8:0]        in_chip;
    logic [8:0]        in_chip_next;
    logic [3:0]        slot_busy;
    logic              kept_pending;
    logic              kept_pending_next;
    logic [WIN_W-1:0]  kept_window;
    logic [WIN_W-1:0]  kept_window_next;
    logic [USERS-1:0]  in_period;
    logic [USERS-1:0]  in_period_next;
    logic [1:0]        ahead [USERS];
    logic [1:0]        ahead_next [USERS];
    logic [USERS-1:0]  dropped_next;

    logic              in_packet;
    logic [3:0]        word_count;
    logic [USER_W-1:0] packet_user;
    logic [USER_W-1:0] packet_user_next;
    logic              packet_bad;
    logic              packet_bad_next;
    logic              packet_pending;
    logic              packet_pending_next;
    logic [WORD_W-1:0] low_word;

    logic              sample_mark;
    logic              sample_gap;
    logic [WIN_W-1:0]  sample_window;

    // ==============================================================
    // Decode of the head word
    // ==============================================================
    logic sample_free;
    logic cfg_free;
    logic status_free;
    logic is_sample;
    logic is_config;
    logic cut_packet;
    logic framing_error;
    logic drop_kept;
    logic needs_slot;
    logic query_period;
    logic start_bad;
    logic start_wait;
    logic word_bad;
    logic word_write;
    logic packet_end;
    logic packet_short;
    logic packet_long;
    logic packet_single;

    assign sample_free = ~sample_valid | sample_ready;
    assign cfg_free    = ~cfg_valid | cfg_ready;
    assign status_free = ~status_valid | status_ready;

    assign is_sample = head_valid & ~head_tag;
    assign is_config = head_valid & head_tag;

    // A sample or a new first word ends an open packet, which is
    // reported before the word itself is taken.
    assign cut_packet = in_packet & (is_sample | (is_config & head_first));

    assign framing_error = synced & (head_last != (in_chip == 9'(WINDOW - 1)));
    assign needs_slot    = synced & (in_chip == 9'd0);

    // A fault before chip 127 leaves the kept window without its
    // look-ahead, so that window is abandoned and reported first. A
    // faulty chip 127 is still written and completes the look-ahead.
    assign drop_kept     = ~cut_packet & is_sample & framing_error & kept_pending
                         & (in_chip < 9'(LOOKAHEAD - 1));

    // A packet in its user's pending time is discarded. Past that time a
    // packet still waiting for its commit holds the next one back, which
    // never stalls the stream for good, since the window it waits for
    // has its look-ahead in and can start without more input.
    logic [31:0] period_all;

    assign period_all   = 32'(in_period);
    assign query_user   = head_data[12:8];
    assign query_period = period_all[query_user];
    assign start_bad    = (head_data[3:0] != 4'h1) | (head_data[12:8] >= USER_W'(USERS));
    assign start_wait   = ~start_bad & ~query_period & query_pending;

    assign word_bad     = ((word_count == 4'd1) & (head_data[26:24] > 3'd5))
                        | ((word_count == 4'd2) & (head_data[16] | (head_data[31:16] >= 16'(FRAME_CHIPS))));
    assign word_write   = word_count[0] | (word_count == 4'd12);
    assign packet_end   = word_count == 4'(PACKET_WORDS - 1);
    assign packet_short = head_last & ~packet_end;
    assign packet_long  = packet_end & ~head_last;

    // A first word with in_last is a packet cut after word 0. It opens
    // no packet, so the words after it are dropped.
    assign packet_single = is_config & head_first & head_last & ~in_packet;

    // Resources that the head word needs, and whether it is taken
    logic take;
    logic report;
    logic [3:0] report_code;

    always_comb begin
        take        = 1'b0;
        report      = 1'b0;
        report_code = ST_MALFORMED;
        if (cut_packet) begin
            report = status_free;
        end else if (is_sample) begin
            if (!synced) begin
                take = 1'b1;
            end else if (drop_kept) begin
                report      = status_free;
                report_code = ST_FRAMING;
            end else begin
                take        = sample_free & (~needs_slot | ~slot_busy[in_window[1:0]]) & (~framing_error | status_free);
                report      = take & framing_error;
                report_code = ST_FRAMING;
            end
        end else if (is_config) begin
            if (packet_single) begin
                take   = status_free;
                report = status_free;
            end else if (head_first) begin
                take = ~start_wait;
            end else if (!in_packet) begin
                take = 1'b1;
            end else if (packet_short || packet_long) begin
                take   = status_free;
                report = status_free;
            end else if (packet_end) begin
                take        = status_free & cfg_free;
                report      = take & (packet_bad | word_bad | packet_pending);
                report_code = (packet_bad | word_bad) ? ST_MALFORMED : ST_PENDING;
            end else begin
                take = cfg_free;
            end
        end
    end

    assign head_ready = take;

    // ==============================================================
    // Framing and packet state
    // ==============================================================
    logic             write_sample;
    logic             finish_packet;
    logic [WIN_W-1:0] applies_from;

    // A faulty sample is still written, since it lies in the look-ahead
    // of the window before, like every chip carried.
    assign write_sample  = take & is_sample & synced;
    assign finish_packet = take & is_config & ~head_first & in_packet & packet_end & head_last
                         & ~packet_bad & ~word_bad & ~packet_pending;
    assign applies_from  = (synced && in_chip != 9'd0) ? in_window + WIN_W'(1) : in_window;

    // An abandoned window keeps its number, so the next one counts on,
    // and its slot is given back at once. Slots are held by window
    // number, since a gap lets a new window reach the slot of an older
    // one that is not yet sent.
    logic abandon;
    logic abandon_kept;
    logic lookahead_chip;

    assign abandon        = write_sample & framing_error;
    assign abandon_kept   = drop_kept & status_free;
    assign lookahead_chip = write_sample & (in_chip == 9'(LOOKAHEAD - 1));

    // samples
    always_comb begin
        synced_next    = synced;
        in_chip_next   = in_chip;
        in_window_next = in_window;
        if (take && is_sample) begin
            if (!synced) begin
                synced_next  = head_last;
                in_chip_next = '0;
            end else if (framing_error) begin
                synced_next    = 1'b0;
                in_chip_next   = '0;
                in_window_next = in_window + WIN_W'(1);
            end else if (in_chip == 9'(WINDOW - 1)) begin
                in_chip_next   = '0;
                in_window_next = in_window + WIN_W'(1);
            end else begin
                in_chip_next = in_chip + 9'd1;
            end
        end
    end

    // kept windows wait for chip 127 of any later window
    always_comb begin
        kept_pending_next = kept_pending;
        kept_window_next  = kept_window;
        if (write_sample && !framing_error && in_chip == 9'(WINDOW - 1)) begin
            kept_pending_next = 1'b1;
            kept_window_next  = in_window;
        end else if (lookahead_chip || abandon_kept) begin
            kept_pending_next = 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            synced         <= 1'b0;
            in_window      <= '0;
            in_chip        <= '0;
            slot_busy      <= '0;
            kept_pending   <= 1'b0;
            kept_window    <= '0;
            in_packet      <= 1'b0;
            word_count     <= '0;
        end else if (clear) begin
            synced         <= 1'b0;
            in_window      <= '0;
            in_chip        <= '0;
            slot_busy      <= '0;
            kept_pending   <= 1'b0;
            kept_window    <= '0;
            in_packet      <= 1'b0;
            word_count     <= '0;
        end else begin
            // window slots
            for (int i = 0; i < 4; i++) begin
                if ((slot_free && free_slot == 2'(i))
                    || (abandon && in_window[1:0] == 2'(i))
                    || (abandon_kept && kept_window[1:0] == 2'(i))) begin
                    slot_busy[i] <= 1'b0;
                end else if (write_sample && in_chip == 9'd0 && in_window[1:0] == 2'(i)) begin
                    slot_busy[i] <= 1'b1;
                end
            end

            // samples and kept windows
            synced       <= synced_next;
            in_chip      <= in_chip_next;
            in_window    <= in_window_next;
            kept_pending <= kept_pending_next;
            kept_window  <= kept_window_next;

            // packets
            if (cut_packet && status_free) begin
                in_packet <= 1'b0;
            end else if (take && is_config) begin
                if (head_first) begin
                    in_packet  <= ~head_last;
                    word_count <= 4'd1;
                end else if (in_packet) begin
                    word_count <= word_count + 4'd1;
                    if (packet_short || packet_end) begin
                        in_packet <= 1'b0;
                    end
                end
            end
        end
    end

    // ==============================================================
    // Pending time of each user's last packet
    // ==============================================================
    // Windows are resolved in order, each either marked (look-ahead in)
    // or abandoned. ahead counts the windows before a packet's first
    // window still open when the packet was taken. The pending time ends
    // at the first mark after them, and an abandon in their place drops
    // the packet. Counting events, not window numbers, holds for any
    // number of abandoned windows in a row.
    logic mark_kept;
    logic resolve_kept;
    logic [1:0] ahead_taken;

    assign mark_kept    = lookahead_chip & kept_pending;
    assign resolve_kept = mark_kept | abandon_kept;
    assign ahead_taken  = 2'(kept_pending) + 2'(synced & (in_chip != 9'd0));

    always_comb begin
        for (int u = 0; u < USERS; u++) begin
            in_period_next[u] = in_period[u];
            ahead_next[u]     = ahead[u];
            dropped_next[u]   = cfg_dropped[u];
            if (finish_packet && packet_user == USER_W'(u)) begin
                in_period_next[u] = 1'b1;
                ahead_next[u]     = ahead_taken;
                dropped_next[u]   = 1'b0;
            end else if (in_period[u]) begin
                // kept window first, then a fault on the window in
                if (resolve_kept) begin
                    if (ahead_next[u] != 2'd0) begin
                        ahead_next[u] = ahead_next[u] - 2'd1;
                    end else if (mark_kept) begin
                        in_period_next[u] = 1'b0;
                    end else begin
                        dropped_next[u] = 1'b1;
                    end
                end
                if (abandon && in_period_next[u]) begin
                    if (ahead_next[u] != 2'd0) begin
                        ahead_next[u] = ahead_next[u] - 2'd1;
                    end else begin
                        dropped_next[u] = 1'b1;
                    end
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_period   <= '0;
            cfg_dropped <= '0;
            for (int u = 0; u < USERS; u++) begin
                ahead[u] <= '0;
            end
        end else if (clear) begin
            in_period   <= '0;
            cfg_dropped <= '0;
            for (int u = 0; u < USERS; u++) begin
                ahead[u] <= '0;
            end
        end else begin
            in_period   <= in_period_next;
            cfg_dropped <= dropped_next;
            for (int u = 0; u < USERS; u++) begin
                ahead[u] <= ahead_next[u];
            end
        end
    end

    // packet fields
    always_comb begin
        packet_user_next    = packet_user;
        packet_bad_next     = packet_bad;
        packet_pending_next = packet_pending;
        if (take && is_config && head_first) begin
            packet_user_next    = head_data[12:8];
            packet_bad_next     = start_bad;
            packet_pending_next = ~start_bad & query_period;
        end else if (take && is_config && in_packet && word_bad) begin
            packet_bad_next = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        packet_user    <= packet_user_next;
        packet_bad     <= packet_bad_next;
        packet_pending <= packet_pending_next;
    end

    logic word_clk;

    sic_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (take & is_config),
        .test_enable (scan_en),
        .gclk        (word_clk)
    );

    always_ff @(posedge word_clk) begin
        low_word <= head_data;
    end

    // ==============================================================
    // Sample writes
    // ==============================================================
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
        end else if (clear) begin
            sample_valid <= 1'b0;
        end else if (sample_free) begin
            sample_valid <= write_sample;
        end
    end

    logic sample_clk;

    sic_clock_gate u_sample_gate (
        .clk         (clk),
        .enable      (write_sample),
        .test_enable (scan_en),
        .gclk        (sample_clk)
    );

    always_ff @(posedge sample_clk) begin
        sample_bank   <= in_chip[2:0];
        sample_addr   <= {in_window[1:0], in_chip[8:3]};
        sample_data   <= head_data;
        sample_mark   <= kept_pending & (in_chip == 9'(LOOKAHEAD - 1));
        sample_gap    <= framing_error;
        sample_window <= kept_window;
    end

    // A kept window becomes ready once chip 127 of a later window is in
    // its bank.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_ready <= 1'b0;
        end else begin
            window_ready <= sample_valid & sample_ready & sample_mark & ~clear;
        end
    end

    always_ff @(posedge clk) begin
        ready_window <= sample_window;
    end

    // The faulty sample reports the gap as it is written, never ahead of
    // the kept window that its own write may make ready.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_gap <= 1'b0;
        end else begin
            window_gap <= sample_valid & sample_ready & sample_gap & ~clear;
        end
    end

    // ==============================================================
    // Configuration writes
    // ==============================================================
    // Words go out in pairs, so word k of the record is packet words
    // 2k and 2k + 1. A packet that is not taken may still leave words
    // in the copy not in use, which no commit ever selects.
    logic cfg_write;

    assign cfg_write = take & is_config & ~head_first & in_packet & word_write & ~packet_short & ~packet_long
                     & ~packet_bad & ~word_bad & ~packet_pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_valid <= 1'b0;
            cfg_done  <= 1'b0;
        end else if (clear) begin
            cfg_valid <= 1'b0;
            cfg_done  <= 1'b0;
        end else begin
            if (cfg_free) begin
                cfg_valid <= cfg_write;
            end
            cfg_done <= finish_packet;
        end
    end

    logic cfg_clk;

    sic_clock_gate u_cfg_gate (
        .clk         (clk),
        .enable      (cfg_write),
        .test_enable (scan_en),
        .gclk        (cfg_clk)
    );

    always_ff @(posedge cfg_clk) begin
        cfg_user <= packet_user;
        cfg_word <= word_count[3:1];
        cfg_data <= packet_end ? {32'd0, head_data} : {head_data, low_word};
    end

    always_ff @(posedge clk) begin
        if (finish_packet) begin
            cfg_window <= applies_from;
        end
    end

    // ==============================================================
    // Status events
    // ==============================================================
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_valid <= 1'b0;
        end else if (clear) begin
            status_valid <= 1'b0;
        end else if (status_free) begin
            status_valid <= report;
        end
    end

    always_ff @(posedge clk) begin
        if (status_free && report) begin
            status_code   <= report_code;
            status_user   <= (report_code == ST_FRAMING) ? USER_W'(0)
                           : packet_single ? head_data[12:8] : packet_user;
            status_window <= drop_kept ? kept_window : in_window;
        end
    end

    // ==============================================================
    // Checks
    // ==============================================================
    a_slots: assert property (@(posedge clk) disable iff (clear)
        slot_free |-> slot_busy[free_slot])
        else $error("ingest: slot %0d freed while not in use", free_slot);

endmodule
