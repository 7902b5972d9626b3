// ------------------------------------------------------------------
// sic_sram_2p_256x32.sv   Two-port 256x32 macro with BIST access
// ------------------------------------------------------------------

module sic_sram_2p_256x32 (
    input  logic        clk,

    input  logic        a_ren,
    input  logic [7:0]  a_addr,
    output logic [31:0] a_rdata,

    input  logic        b_wen,
    input  logic [7:0]  b_addr,
    input  logic [31:0] b_wdata,

    input  logic        bist_sel,
    input  logic        bist_a_ren,
    input  logic [7:0]  bist_a_addr,
    input  logic        bist_b_wen,
    input  logic [7:0]  bist_b_addr,
    input  logic [31:0] bist_b_wdata
);

    logic        read_enable;
    logic [7:0]  read_address;
    logic        write_enable;
    logic [7:0]  write_address;
    logic [31:0] write_data;
    logic [31:0] read_data;
    logic [31:0] unused_port_b_data;

    // BIST takes the functional pins, so the test covers the real paths
    assign read_enable   = bist_sel ? bist_a_ren   : a_ren;
    assign read_address  = bist_sel ? bist_a_addr  : a_addr;
    assign write_enable  = bist_sel ? bist_b_wen   : b_wen;
    assign write_address = bist_sel ? bist_b_addr  : b_addr;
    assign write_data    = bist_sel ? bist_b_wdata : b_wdata;

    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (read_enable),
        .A_WEN       (1'b0),
        .A_REN       (read_enable),
        .A_ADDR      (read_address),
        .A_DIN       (32'd0),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (write_enable),
        .B_WEN       (write_enable),
        .B_REN       (1'b0),
        .B_ADDR      (write_address),
        .B_DIN       (write_data),
        .B_DLY       (1'b1),
        .B_DOUT      (unused_port_b_data),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

    // Read register at the output pins. The macro output holds between
    // reads, so loading it every cycle equals loading it after each read
    // and keeps the clock-to-output path free of logic.
    always_ff @(posedge clk) begin
        a_rdata <= read_data;
    end

endmodule
