// ------------------------------------------------------------------
// sic_sync.sv   Two-flop synchronizer
// ------------------------------------------------------------------

module sic_sync #(
    parameter int               WIDTH       = 1,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic [WIDTH-1:0] stage;

    // The bits are sampled independently, so a word must change in one
    // bit at a time (Gray code) or be held until the far side has it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage <= RESET_VALUE;
            q     <= RESET_VALUE;
        end else begin
            stage <= d;
            q     <= stage;
        end
    end

endmodule
