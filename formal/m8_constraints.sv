// ------------------------------------------------------------------
// m8_constraints.sv   Combiner miter for mutant 8
// ------------------------------------------------------------------
  // ================================================================
  // Block guarantees
  // ================================================================
  // The core clear is high while the core reset is: fe_running, one of
  // its two terms, comes from a synchronizer that the reset clears.
  always @* assume (in_rst_n || in_clear);

  // Functional mode. With scan_en high every gated sum register loads,
  // from the slot that c1_slot names, which the mutant can have made
  // differ; scan then shifts every register anyway.
  always @* assume (!in_scan_en);

  // The scheduler pulses finish once per group, from S_DESPREAD, which
  // it enters from S_START only with comb_busy low. So finish never
  // comes while the last one is pending or being flushed.
  always @* assume (!in_finish || !(\gold.finish_pending  || \gold.flushing ));

  // Slots not loaded since the last reset
  reg [7:0] tainted = 8'hff;

  always @(posedge in_clk) begin
    if (!in_rst_n) begin
      tainted <= 8'hff;
    end else if (in_slot_load) begin
      tainted <= tainted & ~(8'd1 << in_slot_index);
    end
  end

  // A lane delivers metrics only in a pass that the scheduler starts
  // after the loads of its group, and its slot is one of that group's
  // slots (load_slot and slot_index are both ret_slot).
  always @* assume (!in_dpcch_valid[0] || !tainted[in_lane_slot[2:0]]);
  always @* assume (!in_dpcch_valid[1] || !tainted[in_lane_slot[5:3]]);
  always @* assume (!in_dpcch_valid[2] || !tainted[in_lane_slot[8:6]]);
  always @* assume (!in_dpcch_valid[3] || !tainted[in_lane_slot[11:9]]);
  always @* assume (!in_dpcch_valid[4] || !tainted[in_lane_slot[14:12]]);
  always @* assume (!in_dpcch_valid[5] || !tainted[in_lane_slot[17:15]]);
  always @* assume (!in_dpcch_valid[6] || !tainted[in_lane_slot[20:18]]);
  always @* assume (!in_dpcch_valid[7] || !tainted[in_lane_slot[23:21]]);

  // ================================================================
  // Registers that may differ
  // ================================================================
  // c1_valid keeps its value through a reset until the next edge. The
  // DPCCH sums of the slot it names then take one extra step, and stay
  // apart until the slot is loaded again. c3_value follows those sums
  // but is read only with c3_valid.
  // differ c1_valid if in_rst_n
  // differ c3_value if \gold.c3_valid 
  // differ cnt_c[0] if !tainted[0]
  // differ g_sums[0].sum_control if !tainted[0]
  // differ cnt_c[1] if !tainted[1]
  // differ g_sums[1].sum_control if !tainted[1]
  // differ cnt_c[2] if !tainted[2]
  // differ g_sums[2].sum_control if !tainted[2]
  // differ cnt_c[3] if !tainted[3]
  // differ g_sums[3].sum_control if !tainted[3]
  // differ cnt_c[4] if !tainted[4]
  // differ g_sums[4].sum_control if !tainted[4]
  // differ cnt_c[5] if !tainted[5]
  // differ g_sums[5].sum_control if !tainted[5]
  // differ cnt_c[6] if !tainted[6]
  // differ g_sums[6].sum_control if !tainted[6]
  // differ cnt_c[7] if !tainted[7]
  // differ g_sums[7].sum_control if !tainted[7]

  // ================================================================
  // Invariants of gold
  // ================================================================
  always @* assert (!\gold.c1_valid  || !tainted[\gold.c1_slot ]);
  always @* assert ((\gold.slot_valid  & tainted) == 8'd0);
  always @* assert (!\gold.flushing  || \gold.slot_valid [\gold.flush_slot ]);
  always @* assert (\gold.flushing  || \gold.flush_item  == 3'd0);
  always @* assert (!(\gold.flushing  && \gold.finish_pending ));
