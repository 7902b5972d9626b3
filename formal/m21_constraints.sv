// ------------------------------------------------------------------
// m21_constraints.sv   Lane miter for mutant 21
// ------------------------------------------------------------------
  // ================================================================
  // Block guarantees
  // ================================================================
  // Functional mode. With scan_en high the despread gates load the
  // pipeline's symbol flags every cycle; scan then shifts every
  // register anyway.
  always @* assume (!in_scan_en);

  // First job since power-up, and the four edges after it. A reset
  // leaves sf_mask as it was, so this does not restart with it.
  reg [4:0] started = 5'd0;

  always @(posedge in_clk) begin
    started <= {started[3:0], started[0] | in_job_start};
  end

  // ================================================================
  // Registers that may differ
  // ================================================================
  // Before the first job sf_mask[0] holds its power-up value in gold
  // and 1 in the mutant. A job loads (8 << sf) - 1, whose bit 0 is
  // always 1. The symbol flags computed from the mask meanwhile go down
  // the issue pipeline, which carries no access until a job has run.
  // differ sf_mask if started[0]
  // differ pipe_d_end
  // differ pipe_d_boundary
  // differ pipe_d_zero
  always @* if (started[1]) assert (\gold.pipe_d_end [0] == \gate.pipe_d_end [0]);
  always @* if (started[2]) assert (\gold.pipe_d_end [1] == \gate.pipe_d_end [1]);
  always @* if (started[3]) assert (\gold.pipe_d_end [2] == \gate.pipe_d_end [2]);
  always @* if (started[4]) assert (\gold.pipe_d_end [3] == \gate.pipe_d_end [3]);
  always @* if (started[1]) assert (\gold.pipe_d_boundary [0] == \gate.pipe_d_boundary [0]);
  always @* if (started[2]) assert (\gold.pipe_d_boundary [1] == \gate.pipe_d_boundary [1]);
  always @* if (started[3]) assert (\gold.pipe_d_boundary [2] == \gate.pipe_d_boundary [2]);
  always @* if (started[4]) assert (\gold.pipe_d_boundary [3] == \gate.pipe_d_boundary [3]);
  always @* if (started[1]) assert (\gold.pipe_d_zero [0] == \gate.pipe_d_zero [0]);
  always @* if (started[2]) assert (\gold.pipe_d_zero [1] == \gate.pipe_d_zero [1]);
  always @* if (started[3]) assert (\gold.pipe_d_zero [2] == \gate.pipe_d_zero [2]);
  always @* if (started[4]) assert (\gold.pipe_d_zero [3] == \gate.pipe_d_zero [3]);

  // ================================================================
  // Invariants of gold
  // ================================================================
  always @* assert (!started[4] || started[3]);
  always @* assert (!started[3] || started[2]);
  always @* assert (!started[2] || started[1]);
  always @* assert (!started[1] || started[0]);
  always @* assert (!\gold.issuing  || started[0]);
  always @* assert (!\gold.read_valid [0] || started[1]);
  always @* assert (!\gold.read_valid [1] || started[2]);
  always @* assert (!\gold.read_valid [2] || started[3]);
  always @* assert (!\gold.read_valid [3] || started[4]);
