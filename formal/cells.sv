// ------------------------------------------------------------------
// cells.sv   Kit cells seen as boxes by the formal runs
// ------------------------------------------------------------------

// The gates are rewritten as enables before a proof, so the cell
// drives nothing that the proof reads.
(* blackbox *)
module sg13g2_slgcp_1 (
    input  logic GATE,
    input  logic SCE,
    input  logic CLK,
    output logic GCLK
);
endmodule
