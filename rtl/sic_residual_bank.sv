// ------------------------------------------------------------------
// sic_residual_bank.sv   Residual memory bank with write history
// ------------------------------------------------------------------

module sic_residual_bank
    import sic_pkg::*;
(
    input  logic              clk,
    input  logic              rst_n,
    input  logic              clear,
    input  logic              scan_en,

    // port A, read
    input  logic              a_ren,
    input  logic [ADDR_W-1:0] a_addr,
    output logic [WORD_W-1:0] a_rdata,
    output logic [WORD_W-1:0] raw_rdata,

    // port B, write
    input  logic              b_wen,
    input  logic [ADDR_W-1:0] b_addr,
    input  logic [WORD_W-1:0] b_wdata,

    // memory test
    input  logic              bist_sel,
    input  logic              bist_a_ren,
    input  logic [ADDR_W-1:0] bist_a_addr,
    input  logic              bist_b_wen,
    input  logic [ADDR_W-1:0] bist_b_addr,
    input  logic [WORD_W-1:0] bist_b_wdata
);

    logic [ADDR_W-1:0] read_addr_1;
    logic [ADDR_W-1:0] read_addr_2;
    logic              read_1;
    logic              read_2;
    logic [WORD_W-1:0] dout;

    logic              history_clk;
    logic              history_enable;
    logic [HISTORY-1:0] history_valid;
    logic [ADDR_W-1:0] history_addr [HISTORY];
    logic [WORD_W-1:0] history_data [HISTORY];
    logic [HISTORY-1:0] history_hit;

    // ==============================================================
    // Memory
    // ==============================================================
    sic_sram_2p_256x32 u_sram (
        .clk          (clk),
        .a_ren        (a_ren),
        .a_addr       (a_addr),
        .a_rdata      (dout),
        .b_wen        (b_wen),
        .b_addr       (b_addr),
        .b_wdata      (b_wdata),
        .bist_sel     (bist_sel),
        .bist_a_ren   (bist_a_ren),
        .bist_a_addr  (bist_a_addr),
        .bist_b_wen   (bist_b_wen),
        .bist_b_addr  (bist_b_addr),
        .bist_b_wdata (bist_b_wdata)
    );

    assign raw_rdata = dout;

    // ==============================================================
    // Read address beside the data
    // ==============================================================
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_1 <= 1'b0;
            read_2 <= 1'b0;
        end else begin
            read_1 <= a_ren & ~clear;
            read_2 <= read_1 & ~clear;
        end
    end

    always_ff @(posedge clk) begin
        read_addr_1 <= a_addr;
        read_addr_2 <= read_addr_1;
    end

    // ==============================================================
    // Write history
    // ==============================================================
    // The last port B writes are kept, newest in entry 0. A read whose
    // port A edge came with or before one of them still holds the old
    // word, so the newest matching entry replaces it.
    assign history_enable = b_wen | clear;

    sic_clock_gate u_history_gate (
        .clk         (clk),
        .enable      (history_enable),
        .test_enable (scan_en),
        .gclk        (history_clk)
    );

    always_ff @(posedge history_clk or negedge rst_n) begin
        if (!rst_n) begin
            history_valid <= '0;
        end else if (clear) begin
            history_valid <= '0;
        end else begin
            history_valid <= {history_valid[HISTORY-2:0], 1'b1};
        end
    end

    always_ff @(posedge history_clk) begin
        history_addr[0] <= b_addr;
        history_data[0] <= b_wdata;
        for (int i = 1; i < HISTORY; i++) begin
            history_addr[i] <= history_addr[i-1];
            history_data[i] <= history_data[i-1];
        end
    end

    // ==============================================================
    // Read data with the newest matching write
    // ==============================================================
    always_comb begin
        for (int i = 0; i < HISTORY; i++) begin
            history_hit[i] = history_valid[i] & (history_addr[i] == read_addr_2);
        end
    end

    always_comb begin
        a_rdata = dout;
        for (int i = HISTORY - 1; i >= 0; i--) begin
            if (history_hit[i]) begin
                a_rdata = history_data[i];
            end
        end
    end

    // ==============================================================
    // Checks
    // ==============================================================
    // No stale read is used: a write that lands on the port A edge of a
    // read to its address, or one cycle after it, is in the history when
    // the read data is used.
    a_stale: assert property (@(posedge clk) disable iff (clear)
        (read_2 && ($past(a_ren && b_wen && a_addr == b_addr, 2)
                    || $past(read_1 && b_wen && read_addr_1 == b_addr, 1))) |-> |history_hit)
        else $error("residual bank: stale read of address %0d not forwarded", read_addr_2);

endmodule
