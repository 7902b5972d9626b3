// ------------------------------------------------------------------
// sic_symbol_out.sv   Soft-symbol and status packets
// ------------------------------------------------------------------

module sic_symbol_out
    import sic_pkg::*;
(
    input  logic                clk,
    input  logic                rst_n,
    input  logic                clear,
    input  logic                scan_en,
    input  logic                bist_sel,
    input  logic                fe_running,

    // finished windows
    input  logic                window_done,
    input  logic [WIN_W-1:0]    done_window,
    input  logic [USERS-1:0]    done_users,
    output logic                pair_free,

    // status events of the input
    input  logic                status_valid,
    input  logic [3:0]          status_code,
    input  logic [USER_W-1:0]   status_user,
    input  logic [WIN_W-1:0]    status_window,
    output logic                status_ready,

    // symbol store
    output logic                store_en,
    output logic [1:0]          store_mem,
    output logic [ADDR_W-1:0]   store_addr,
    input  logic                store_grant,
    input  logic [WORD_W-1:0]   store_rdata,

    // symbol stream
    input  logic                sym_ready,
    output logic                sym_valid,
    output logic [WORD_W-1:0]   sym_data,
    output logic                sym_tag,
    output logic                sym_first,
    output logic                sym_last
);

    localparam int DEPTH = 4;

    // ==============================================================
    // Restart codes
    // ==============================================================
    // Code 1 follows the core reset itself. A memory test that ends, or
    // a front-end reset seen while the core runs, clears the core and
    // is reported once the clear is over.
    logic       restart_pending;
    logic [3:0] restart_code;
    logic       bist_before;
    logic       fe_before;
    logic       restart_take;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            restart_pending <= 1'b1;
            restart_code    <= ST_CORE_RESET;
            bist_before     <= 1'b0;
            fe_before       <= 1'b0;
        end else begin
            bist_before <= bist_sel;
            fe_before   <= fe_running;
            if (bist_before && !bist_sel) begin
                restart_pending <= 1'b1;
                restart_code    <= ST_MBIST;
            end else if (fe_before && !fe_running) begin
                restart_pending <= 1'b1;
                restart_code    <= ST_FE_RESET;
            end else if (restart_take) begin
                restart_pending <= 1'b0;
            end
        end
    end

    // ==============================================================
    // Status queue
    // ==============================================================
    logic [16:0] status_queue [2];
    logic [1:0]  status_count;
    logic        status_take;

    assign status_ready = status_count != 2'd2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_count <= '0;
        end else if (clear) begin
            status_count <= '0;
        end else begin
            status_count <= status_count + 2'(status_valid & status_ready) - 2'(status_take);
        end
    end

    always_ff @(posedge clk) begin
        if (status_take) begin
            status_queue[0] <= status_queue[1];
        end
        if (status_valid && status_ready) begin
            if (status_count == 2'd0 || (status_count == 2'd1 && status_take)) begin
                status_queue[0] <= {status_window, status_user, status_code};
            end else begin
                status_queue[1] <= {status_window, status_user, status_code};
            end
        end
    end

    // ==============================================================
    // Window queue
    // ==============================================================
    // The pair of the symbol store alternates with every window, as in
    // the scheduler.
    logic [USERS-1:0] window_users   [2];
    logic [WIN_W-1:0] window_numbers [2];
    logic [1:0]       window_count;
    logic [WIN_W-1:0] window;
    logic             pair;
    logic             window_take;

    assign window = window_numbers[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_count <= '0;
            pair         <= 1'b0;
        end else if (clear) begin
            window_count <= '0;
            pair         <= 1'b0;
        end else begin
            window_count <= window_count + 2'(window_done) - 2'(window_take);
            if (window_take) begin
                pair <= ~pair;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (window_take) begin
            window_users[0]   <= window_users[1];
            window_numbers[0] <= window_numbers[1];
        end
        if (window_done) begin
            if (window_count == 2'd0 || (window_count == 2'd1 && window_take)) begin
                window_users[0]   <= done_users;
                window_numbers[0] <= done_window;
            end else begin
                window_users[1]   <= done_users;
                window_numbers[1] <= done_window;
            end
        end
    end

    // ==============================================================
    // Output buffer
    // ==============================================================
    logic [WORD_W+2:0] buffer [DEPTH];
    logic [1:0]        write_index;
    logic [1:0]        read_index;
    logic [2:0]        count;
    logic              push;
    logic [WORD_W+2:0] push_word;
    logic              pop;
    logic [1:0]        inflight;
    logic              room;

    assign pop  = sym_valid & sym_ready;
    assign room = 3'(count) + 3'(inflight) < 3'(DEPTH);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_index <= '0;
            read_index  <= '0;
            count       <= '0;
        end else if (clear) begin
            write_index <= '0;
            read_index  <= '0;
            count       <= '0;
        end else begin
            if (push) begin
                write_index <= write_index + 2'd1;
            end
            if (pop) begin
                read_index <= read_index + 2'd1;
            end
            count <= count + 3'(push) - 3'(pop);
        end
    end

    logic buffer_clk;

    sic_clock_gate u_buffer_gate (
        .clk         (clk),
        .enable      (push),
        .test_enable (scan_en),
        .gclk        (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
        buffer[write_index] <= push_word;
    end

    assign sym_valid = count != 3'd0;
    assign sym_tag   = sym_valid & buffer[read_index][WORD_W+2];
    assign sym_first = sym_valid & buffer[read_index][WORD_W+1];
    assign sym_last  = sym_valid & buffer[read_index][WORD_W];
    assign sym_data  = sym_valid ? buffer[read_index][WORD_W-1:0] : '0;

    // ==============================================================
    // Packets
    // ==============================================================
    typedef enum logic [2:0] {
        S_IDLE,
        S_SCAN,
        S_HEAD,
        S_DATA,
        S_LAST,
        S_DRAIN
    } state_t;

    state_t            state;
    state_t            state_next;
    logic [USER_W-1:0] user;
    logic [USER_W-1:0] user_next;
    logic [6:0]        count_d;
    logic [15:0]       soft_c;
    logic [4:0]        word;
    logic [4:0]        word_next;
    logic [4:0]        words;
    logic [1:0]        return_valid;
    logic [1:0]        return_head;
    logic              status_due;
    logic              read_request;
    logic              read_grant;
    logic [31:0]       users_all;

    assign users_all = 32'(window_users[0]);

    assign status_due   = restart_pending | (status_count != 2'd0);
    assign restart_take = ~clear & (state == S_IDLE || state == S_SCAN) & restart_pending & room;
    assign status_take  = ~clear & (state == S_IDLE || state == S_SCAN) & ~restart_pending
                        & (status_count != 2'd0) & room;
    assign window_take  = (state == S_DRAIN) & (count == 3'd0);
    assign pair_free    = window_take;

    always_comb begin
        read_request = 1'b0;
        store_mem    = {pair, 1'b0};
        store_addr   = {3'b101, user};
        if (state == S_SCAN && !status_due && user < USER_W'(USERS)) begin
            read_request = users_all[user] & room;
        end else if (state == S_DATA && word != words) begin
            read_request = room;
            store_mem    = {pair, word[3]};
            store_addr   = {user, word[2:0]};
        end
    end

    assign store_en   = read_request & ~clear;
    assign read_grant = store_en & store_grant;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            return_valid <= '0;
        end else if (clear) begin
            return_valid <= '0;
        end else begin
            return_valid <= {return_valid[0], read_grant};
        end
    end

    always_ff @(posedge clk) begin
        return_head <= {return_head[0], state == S_SCAN};
    end

    assign inflight = 2'(return_valid[0]) + 2'(return_valid[1]);

    always_comb begin
        push      = 1'b0;
        push_word = '0;
        if (return_valid[1]) begin
            push = 1'b1;
            if (return_head[1]) begin
                push_word = {3'b010, 6'd0, store_rdata[25:24], 1'b0, store_rdata[22:16], window, 3'd0, user};
            end else begin
                push_word = {3'b000, store_rdata};
            end
        end else if (restart_take) begin
            push      = 1'b1;
            push_word = {3'b111, 16'd0, 12'd0, restart_code};
        end else if (status_take) begin
            push      = 1'b1;
            push_word = {3'b111, 8'd0, status_queue[0][16:9], 7'd0, status_queue[0][8:4], status_queue[0][3:0]};
        end else if (state == S_LAST && return_valid == 2'b00 && room) begin
            push      = 1'b1;
            push_word = {3'b001, 16'd0, soft_c};
        end
    end

    always_comb begin
        state_next = state;
        user_next  = user;
        word_next  = word;
        case (state)
            S_IDLE: begin
                if (!status_due && window_count != 2'd0) begin
                    state_next = S_SCAN;
                    user_next  = '0;
                end
            end
            S_SCAN: begin
                if (user == USER_W'(USERS)) begin
                    state_next = S_DRAIN;
                end else if (!status_due) begin
                    if (read_grant) begin
                        state_next = S_HEAD;
                    end else if (!users_all[user]) begin
                        user_next = user + USER_W'(1);
                    end
                end
            end
            S_HEAD: begin
                if (return_valid[1]) begin
                    state_next = S_DATA;
                    word_next  = '0;
                end
            end
            S_DATA: begin
                if (read_grant) begin
                    word_next = word + 5'd1;
                end else if (word == words) begin
                    state_next = S_LAST;
                end
            end
            S_LAST: begin
                if (return_valid == 2'b00 && room) begin
                    state_next = S_SCAN;
                    user_next  = user + USER_W'(1);
                end
            end
            S_DRAIN: begin
                if (count == 3'd0) begin
                    state_next = S_IDLE;
                end
            end
            default: begin
                state_next = S_IDLE;
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= S_IDLE;
            user  <= '0;
            word  <= '0;
        end else if (clear) begin
            state <= S_IDLE;
            user  <= '0;
            word  <= '0;
        end else begin
            state <= state_next;
            user  <= user_next;
            word  <= word_next;
        end
    end

    // Header of the user being sent
    always_ff @(posedge clk) begin
        if (state == S_HEAD && return_valid[1]) begin
            count_d <= store_rdata[22:16];
            soft_c  <= store_rdata[15:0];
        end
    end

    assign words = 5'((count_d + 7'd3) >> 2);

    // ==============================================================
    // Checks
    // ==============================================================
    a_buffer: assert property (@(posedge clk) disable iff (clear)
        !(push && count == 3'(DEPTH) && !pop))
        else $error("symbol output: buffer overflow");

    a_windows: assert property (@(posedge clk) disable iff (clear)
        !(window_done && window_count == 2'd2))
        else $error("symbol output: third finished window");

endmodule
