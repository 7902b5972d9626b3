// ------------------------------------------------------------------
// sic_symbol_store.sv   Soft symbol and partial sum memories
// ------------------------------------------------------------------

module sic_symbol_store
    import sic_pkg::*;
(
    input  logic                clk,
    input  logic                clear,

    // combiner, served first
    input  logic                comb_en,
    input  logic                comb_we,
    input  logic [1:0]          comb_mem,
    input  logic [ADDR_W-1:0]   comb_addr,
    input  logic [WORD_W-1:0]   comb_wdata,
    output logic [WORD_W-1:0]   comb_rdata,

    // symbol output, waits
    input  logic                out_en,
    input  logic [1:0]          out_mem,
    input  logic [ADDR_W-1:0]   out_addr,
    output logic                out_grant,
    output logic [WORD_W-1:0]   out_rdata,

    // memory test
    input  logic                bist_sel,
    input  logic                bist_en,
    input  logic                bist_we,
    input  logic [ADDR_W-1:0]   bist_addr,
    input  logic [WORD_W-1:0]   bist_wdata,
    output logic [4*WORD_W-1:0] mem_rdata
);

    logic [3:0]        mem_en;
    logic [3:0]        mem_we;
    logic [ADDR_W-1:0] mem_addr  [4];
    logic [WORD_W-1:0] mem_wdata [4];
    logic [WORD_W-1:0] rdata     [4];

    logic [1:0]        comb_mem_1;
    logic [1:0]        comb_mem_2;
    logic [1:0]        out_mem_1;
    logic [1:0]        out_mem_2;

    // ==============================================================
    // Access per memory
    // ==============================================================
    // The output stream tolerates gaps, so it takes a memory only in a
    // cycle in which the combiner leaves that memory alone.
    assign out_grant = out_en & ~(comb_en & (comb_mem == out_mem));

    always_comb begin
        for (int m = 0; m < 4; m++) begin
            if (comb_en && comb_mem == 2'(m)) begin
                mem_en[m]    = 1'b1;
                mem_we[m]    = comb_we;
                mem_addr[m]  = comb_addr;
                mem_wdata[m] = comb_wdata;
            end else begin
                mem_en[m]    = out_grant & (out_mem == 2'(m));
                mem_we[m]    = 1'b0;
                mem_addr[m]  = out_addr;
                mem_wdata[m] = comb_wdata;
            end
        end
    end

    for (genvar m = 0; m < 4; m++) begin : g_mem
        sic_sram_1p_256x32 u_sram (
            .clk        (clk),
            .en         (mem_en[m]),
            .we         (mem_we[m]),
            .addr       (mem_addr[m]),
            .wdata      (mem_wdata[m]),
            .rdata      (rdata[m]),
            .bist_sel   (bist_sel),
            .bist_en    (bist_en),
            .bist_we    (bist_we),
            .bist_addr  (bist_addr),
            .bist_wdata (bist_wdata)
        );

        assign mem_rdata[m*WORD_W +: WORD_W] = rdata[m];
    end

    // ==============================================================
    // Read data return
    // ==============================================================
    always_ff @(posedge clk) begin
        comb_mem_1 <= comb_mem;
        comb_mem_2 <= comb_mem_1;
        out_mem_1  <= out_mem;
        out_mem_2  <= out_mem_1;
    end

    assign comb_rdata = rdata[comb_mem_2];
    assign out_rdata  = rdata[out_mem_2];

    // ==============================================================
    // Checks
    // ==============================================================
    // One access per symbol memory and cycle
    a_single: assert property (@(posedge clk) disable iff (clear)
        !(out_grant && comb_en && comb_mem == out_mem))
        else $error("symbol store: two accesses to memory %0d in one cycle", out_mem);

endmodule
