// ------------------------------------------------------------------
// lane_tb.sv   Lane write-back across a core clear
// ------------------------------------------------------------------
`timescale 1ns/1ps

module lane_tb;

  import sic_pkg::*;

  localparam real PERIOD     = 7.5;
  localparam int  INDEX      = 4;
  localparam int  RUN_CYCLES = 40;
  localparam int  AFTER      = 12;

  // ================================================================
  // Unit under test
  // ================================================================
  logic                clk = 1'b0;
  logic                rst_n;
  logic                clear;
  logic                load_common;
  logic                load_delay;
  logic [2:0]          load_kind;
  logic [UWORD_W-1:0]  load_word;
  logic                pass_run;
  logic                pass_cancel;
  logic [9:0]          pass_cycle;
  wire                 idle, quiet, rd_valid, valid_2, valid_3, wr_valid;
  wire  [ADDR_W-1:0]   rd_addr, addr_2, addr_3, wr_addr;
  wire  [WORD_W-1:0]   wr_data;
  wire                 dpdch_valid, dpdch_odd, dpdch_edge, dpcch_valid, dpcch_edge;
  wire  [METRIC_W-1:0] dpdch_metric, dpcch_metric;
  wire  [LANE_W-1:0]   slot;
  wire  [2:0]          offset;
  wire  [UWORD_W-1:0]  run_a, run_b;

  sic_lane #(.INDEX(INDEX)) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .scan_en      (1'b0),
    .load_common  (load_common),
    .load_delay   (load_delay),
    .load_tap     (1'b0),
    .load_kind    (load_kind),
    .load_word    (load_word),
    .load_code    (1'b0),
    .load_keep    (1'b1),
    .load_first   (1'b0),
    .load_slot    (3'd2),
    .pass_run     (pass_run),
    .pass_cancel  (pass_cancel),
    .pass_cycle   (pass_cycle),
    .window_slot  (2'd0),
    .idle         (idle),
    .quiet        (quiet),
    .rd_valid     (rd_valid),
    .rd_addr      (rd_addr),
    .valid_2      (valid_2),
    .addr_2       (addr_2),
    .valid_3      (valid_3),
    .addr_3       (addr_3),
    .rd_data      (32'd0),
    .fwd_near     (1'b0),
    .near_data    (32'd0),
    .wr_valid     (wr_valid),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .dpdch_valid  (dpdch_valid),
    .dpdch_metric (dpdch_metric),
    .dpdch_odd    (dpdch_odd),
    .dpdch_edge   (dpdch_edge),
    .dpdch_taken  (dpdch_valid),
    .dpcch_valid  (dpcch_valid),
    .dpcch_metric (dpcch_metric),
    .dpcch_edge   (dpcch_edge),
    .dpcch_taken  (dpcch_valid),
    .slot         (slot),
    .offset       (offset),
    .dec_data     (1'b0),
    .dec_control  (1'b0),
    .run_a        (run_a),
    .run_b        (run_b)
  );

  always #(PERIOD / 2) clk = ~clk;

  // ================================================================
  // Invariant
  // ================================================================
  // The core clear empties the write pipeline at its first edge, and the
  // lane writes nothing back until it is loaded and started again.
  int  errors = 0;
  int  writes = 0;
  logic quiet_after;

  always @(posedge clk) begin
    automatic logic cleared = clear;
    #(PERIOD / 4);
    writes += wr_valid;
    if ((cleared || quiet_after) && (valid_2 || valid_3 || wr_valid)) begin
      $error("lane: valid_2 %b valid_3 %b wr_valid %b after a clear edge at %0t",
             valid_2, valid_3, wr_valid, $time);
      errors++;
    end
  end

  // ================================================================
  // Sequence
  // ================================================================
  task automatic cancel_pass_then_clear(input int clear_cycles);
    // Job of one user: phase 0 and delay 0, so every chip is cancelled
    @(negedge clk);
    load_common = 1'b1;
    load_delay  = 1'b1;
    load_kind   = LOAD_RUN_A;
    load_word   = '0;
    @(negedge clk);
    load_common = 1'b0;
    load_delay  = 1'b0;

    // Cancel pass, cut by the clear while chips are written back
    pass_run    = 1'b1;
    pass_cancel = 1'b1;
    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      pass_cycle = 10'(cycle);
      @(negedge clk);
    end
    if (writes == 0) begin
      $error("lane: the cancel pass wrote nothing back");
      errors++;
    end
    clear    = 1'b1;
    pass_run = 1'b0;
    repeat (clear_cycles) @(negedge clk);
    clear       = 1'b0;
    quiet_after = 1'b1;
    repeat (AFTER) @(negedge clk);
    quiet_after = 1'b0;
    writes      = 0;
  endtask

  initial begin
    rst_n       = 1'b0;
    clear       = 1'b1;
    quiet_after = 1'b0;
    load_common = 1'b0;
    load_delay  = 1'b0;
    load_kind   = LOAD_IDLE;
    load_word   = '0;
    pass_run    = 1'b0;
    pass_cancel = 1'b0;
    pass_cycle  = '0;
    repeat (4) @(posedge clk);
    #(PERIOD / 4) rst_n = 1'b1;
    repeat (2) @(negedge clk);
    clear = 1'b0;

    // A clear of six edges, then one of a single edge
    cancel_pass_then_clear(6);
    cancel_pass_then_clear(1);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
