// ------------------------------------------------------------------
// parts.sv   Bound of a lane's symbol-part index, for scripts/prove_parts.sh
// ------------------------------------------------------------------
// Lines added to the flattened lane. @LAST@ is the last chip of the
// lane's range and @PARTS@ the number of part registers in the
// netlist, both filled in by the script.

  // ================================================================
  // Functional mode, from reset
  // ================================================================
  // With scan_en high every gated register loads each cycle, and scan
  // shifts any value into them, so the bound is a claim of functional
  // mode only, as the equivalence proof holds scan_en low.
  always @* assume (!scan_en);
  always @* if ($initstate) assume (!rst_n);

  // ================================================================
  // Issue: the range of a job and the symbol boundaries in it
  // ================================================================
  // Boundaries fall where the position's low bits equal the mask, which
  // ends in three ones, so at most one boundary in 8 chips. The offset
  // of the position against the chip count stays fixed within a job.
  wire [2:0] parts_offset = position[2:0] - chip[2:0];
  wire [7:0] parts_floor  = {1'b0, part_d, 3'b000};
  wire [7:0] parts_room   = {1'b0, chip} + {5'b00000, parts_offset};

  always @* if (issuing) assert (sf_mask[2:0] == 3'b111);
  always @* if (issuing) assert (chip <= 7'd@LAST@);
  always @* if (issuing) assert (parts_floor <= parts_room);
  always @* if (issuing) assert (part_d < @PARTS@);

  // ================================================================
  // Pipeline: the index travels with its chip
  // ================================================================
  always @* if (read_valid[0]) assert (\pipe_part_d[0] < @PARTS@);
  always @* if (read_valid[1]) assert (\pipe_part_d[1] < @PARTS@);
  always @* if (read_valid[2]) assert (\pipe_part_d[2] < @PARTS@);
  always @* if (read_valid[3]) assert (\pipe_part_d[3] < @PARTS@);
  always @* if (y_valid) assert (y_part_d < @PARTS@);
  always @* if (p_valid) assert (p_part_d < @PARTS@);
  always @* if (m_valid) assert (m_part_d < @PARTS@);

  // ================================================================
  // Goal: every part register read that is loaded anywhere
  // ================================================================
  // The read of parts_d feeds only registers that load with w_d_valid
  // or w_c_valid, so no other read reaches a register or a port.
  always @* if (w_d_valid || w_c_valid) assert (w_part_d < @PARTS@);
