// ------------------------------------------------------------------
// m90_constraints.sv   Scheduler miter for mutant 90
// ------------------------------------------------------------------
  // pass_cancel is high only in S_CANCEL
  always @* assert (!\gold.pass_cancel  || \gold.state  == 4'd7);
