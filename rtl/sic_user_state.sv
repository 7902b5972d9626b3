// ------------------------------------------------------------------
// sic_user_state.sv   User records, select bits and pending commits
// ------------------------------------------------------------------

module sic_user_state
    import sic_pkg::*;
(
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 clear,
    input  logic                 scan_en,

    // scheduler, one port per memory, served first
    input  logic [1:0]           sched_en,
    input  logic [1:0]           sched_we,
    input  logic [2*ADDR_W-1:0]  sched_addr,
    input  logic [2*UWORD_W-1:0] sched_wdata,
    output logic [2*UWORD_W-1:0] mem_rdata,

    // configuration words, written to the copy not in use
    input  logic                 cfg_valid,
    input  logic [USER_W-1:0]    cfg_user,
    input  logic [2:0]           cfg_word,
    input  logic [UWORD_W-1:0]   cfg_data,
    output logic                 cfg_ready,

    // packet taken, pending until the scheduler starts its window
    input  logic                 cfg_done,
    input  logic [WIN_W-1:0]     cfg_window,
    input  logic [USERS-1:0]     cfg_dropped,
    input  logic [USER_W-1:0]    query_user,
    output logic                 query_pending,

    // commit at the start of a window
    input  logic                 commit,
    input  logic [WIN_W-1:0]     commit_window,
    input  logic                 commit_restart,
    output logic [USERS-1:0]     user_sel,
    output logic [USERS-1:0]     user_fresh,
    output logic [USERS-1:0]     user_known,

    // memory test
    input  logic                 bist_sel,
    input  logic                 bist_en,
    input  logic                 bist_we,
    input  logic [ADDR_W-1:0]    bist_addr,
    input  logic [UWORD_W-1:0]   bist_wdata
);

    logic [USERS-1:0]   pending;
    logic [WIN_W-1:0]   pending_window [USERS];
    logic [USERS-1:0]   due;
    logic [USERS-1:0]   stale;
    logic               window_clk;
    logic               window_enable;

    logic               cfg_mem;
    logic [31:0]        sel_all;
    logic [31:0]        pending_all;
    logic [1:0]         mem_en;
    logic [1:0]         mem_we;
    logic [ADDR_W-1:0]  mem_addr  [2];
    logic [UWORD_W-1:0] mem_wdata [2];

    // ==============================================================
    // Memory access
    // ==============================================================
    // Per-user bits read by a 5-bit user number, beyond user 19 as 0
    assign sel_all     = 32'(user_sel);
    assign pending_all = 32'(pending);

    assign cfg_mem   = ~sel_all[cfg_user];
    assign cfg_ready = cfg_valid & ~sched_en[cfg_mem];

    always_comb begin
        for (int m = 0; m < 2; m++) begin
            if (sched_en[m]) begin
                mem_en[m]    = 1'b1;
                mem_we[m]    = sched_we[m];
                mem_addr[m]  = sched_addr[m*ADDR_W +: ADDR_W];
                mem_wdata[m] = sched_wdata[m*UWORD_W +: UWORD_W];
            end else begin
                mem_en[m]    = cfg_valid & (cfg_mem == 1'(m));
                mem_we[m]    = 1'b1;
                mem_addr[m]  = {cfg_word, cfg_user};
                mem_wdata[m] = cfg_data;
            end
        end
    end

    for (genvar m = 0; m < 2; m++) begin : g_mem
        sic_sram_1p_256x64 u_sram (
            .clk        (clk),
            .en         (mem_en[m]),
            .we         (mem_we[m]),
            .addr       (mem_addr[m]),
            .wdata      (mem_wdata[m]),
            .rdata      (mem_rdata[m*UWORD_W +: UWORD_W]),
            .bist_sel   (bist_sel),
            .bist_en    (bist_en),
            .bist_we    (bist_we),
            .bist_addr  (bist_addr),
            .bist_wdata (bist_wdata)
        );
    end

    // ==============================================================
    // Pending packets
    // ==============================================================
    assign query_pending = pending_all[query_user];

    assign window_enable = cfg_done;

    sic_clock_gate u_window_gate (
        .clk         (clk),
        .enable      (window_enable),
        .test_enable (scan_en),
        .gclk        (window_clk)
    );

    always_ff @(posedge window_clk) begin
        pending_window[cfg_user] <= cfg_window;
    end

    // A packet whose first window was abandoned is dropped at the next
    // restart. Every other packet is committed before its window number
    // can come round again.
    always_comb begin
        for (int u = 0; u < USERS; u++) begin
            due[u]   = commit & pending[u] & ~cfg_dropped[u] & (commit_window == pending_window[u]);
            stale[u] = commit_restart & pending[u] & cfg_dropped[u];
        end
    end

    // ==============================================================
    // Select bits
    // ==============================================================
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending    <= '0;
            user_sel   <= '0;
            user_fresh <= '0;
            user_known <= '0;
        end else if (clear) begin
            pending    <= '0;
            user_sel   <= '0;
            user_fresh <= '0;
            user_known <= '0;
        end else begin
            for (int u = 0; u < USERS; u++) begin
                if (cfg_done && cfg_user == USER_W'(u)) begin
                    pending[u] <= 1'b1;
                end else if (due[u] || stale[u]) begin
                    pending[u] <= 1'b0;
                end
            end
            if (commit) begin
                user_sel   <= user_sel ^ due;
                user_fresh <= due;
                user_known <= (commit_restart ? '0 : user_known) | due;
            end
        end
    end

    // ==============================================================
    // Checks
    // ==============================================================
    // A packet names at most the window after the one coming in, and the
    // windows from the commit to that one hold at most four slots.
    for (genvar u = 0; u < USERS; u++) begin : g_check
        a_stale: assert property (@(posedge clk) disable iff (clear)
            commit && pending[u] && !cfg_dropped[u] |-> WIN_W'(pending_window[u] - commit_window) <= WIN_W'(4))
            else $error("user state: packet of user %0d for window %0d left behind", u, pending_window[u]);
    end

    a_pending: assert property (@(posedge clk) disable iff (clear)
        cfg_done |-> !pending_all[cfg_user])
        else $error("user state: second packet for pending user %0d", cfg_user);

endmodule
