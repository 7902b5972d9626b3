// ------------------------------------------------------------------
// sic_lanes.sv   Lane count of the bench's block
// ------------------------------------------------------------------

// Elaborated as a second top beside sic_tb. The bench gives its instance
// no LANES, and a parameter of the top does not reach it.
module sic_lanes;

    defparam sic_tb.dut.LANES = `SIC_LANES;

    initial $display("lanes %0d", sic_tb.dut.LANES);

endmodule
