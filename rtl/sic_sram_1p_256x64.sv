// ------------------------------------------------------------------
// sic_sram_1p_256x64.sv   Single-port 256x64 macro with BIST access
// ------------------------------------------------------------------

module sic_sram_1p_256x64 (
    input  logic        clk,

    input  logic        en,
    input  logic        we,
    input  logic [7:0]  addr,
    input  logic [63:0] wdata,
    output logic [63:0] rdata,

    input  logic        bist_sel,
    input  logic        bist_en,
    input  logic        bist_we,
    input  logic [7:0]  bist_addr,
    input  logic [63:0] bist_wdata
);

    logic        enable;
    logic        write;
    logic [7:0]  address;
    logic [63:0] write_data;
    logic [63:0] read_data;

    // BIST takes the functional pins, so the test covers the real paths
    assign enable     = bist_sel ? bist_en    : en;
    assign write      = bist_sel ? bist_we    : we;
    assign address    = bist_sel ? bist_addr  : addr;
    assign write_data = bist_sel ? bist_wdata : wdata;

    // A write leaves the output unchanged (no write-through)
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write),
        .A_REN       (!write),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    // Read register at the output pins. The macro output holds between
    // reads, so loading it every cycle equals loading it after each read
    // and keeps the clock-to-output path free of logic.
    always_ff @(posedge clk) begin
        rdata <= read_data;
    end

endmodule
