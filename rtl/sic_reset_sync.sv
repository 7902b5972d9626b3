// ------------------------------------------------------------------
// sic_reset_sync.sv   Reset synchronizer with test bypass
// ------------------------------------------------------------------

module sic_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst_n_out
);

    logic stage;
    logic released;

    // Asynchronous assertion, release after two clock edges
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage    <= 1'b0;
            released <= 1'b0;
        end else begin
            stage    <= 1'b1;
            released <= stage;
        end
    end

    // In scan the reset pin drives the flops directly, so the shift
    // chain never clears itself through a synchronizer flop. A mux cell
    // keeps the bypass one gate: built from logic, the raw reset reached
    // the flops past the synchronizer with test_mode low.
    sg13g2_mux2_1 u_bypass (
        .A0 (released),
        .A1 (rst_n),
        .S  (test_mode),
        .X  (rst_n_out)
    );

endmodule
