// ------------------------------------------------------------------
// reset_x_tb.sv   Known control outputs after reset
// ------------------------------------------------------------------
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD     = 7.5;
  localparam real FE_PERIOD       = 16.276;
  localparam real TCK_PERIOD      = 40.0;
  localparam real SAMPLE_NS       = 0.1;
  localparam real CORE_RELEASE_NS = 41.3;
  localparam int  ACT_CYCLES      = 4;
  localparam int  HOLD_CYCLES     = 20;
  localparam int  RUN_CYCLES      = 300;
  localparam int  OUTPUTS         = 19;

  // ================================================================
  // Design under test
  // ================================================================
  logic        clk_core, clk_fe, tck;
  logic        rst_core_n, rst_fe_n, trst_n;
  wire         in_ready, sym_valid, sym_tag, sym_first, sym_last;
  wire         res_valid, res_first, res_last, tdo;
  wire  [31:0] sym_data, res_data;
  wire  [9:0]  scan_out;

  // Idle inputs: no input word, both receivers ready, the test access
  // port parked by tms, functional mode.
  sic dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_fe     (clk_fe),
    .rst_fe_n   (rst_fe_n),
    .in_valid   (1'b0),
    .in_ready   (in_ready),
    .in_data    (32'd0),
    .in_tag     (1'b0),
    .in_first   (1'b0),
    .in_last    (1'b0),
    .sym_valid  (sym_valid),
    .sym_ready  (1'b1),
    .sym_data   (sym_data),
    .sym_tag    (sym_tag),
    .sym_first  (sym_first),
    .sym_last   (sym_last),
    .res_valid  (res_valid),
    .res_ready  (1'b1),
    .res_data   (res_data),
    .res_first  (res_first),
    .res_last   (res_last),
    .tck        (tck),
    .tms        (1'b1),
    .tdi        (1'b0),
    .tdo        (tdo),
    .trst_n     (trst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (10'd0),
    .scan_out   (scan_out)
  );

  // ================================================================
  // Control outputs
  // ================================================================
  wire [OUTPUTS-1:0] controls = {scan_out, tdo, res_last, res_first, res_valid,
                                 sym_tag, sym_last, sym_first, sym_valid, in_ready};

  function automatic string output_name(input int index);
    case (index)
      0:       return "in_ready";
      1:       return "sym_valid";
      2:       return "sym_first";
      3:       return "sym_last";
      4:       return "sym_tag";
      5:       return "res_valid";
      6:       return "res_first";
      7:       return "res_last";
      8:       return "tdo";
      default: return $sformatf("scan_out[%0d]", index - 9);
    endcase
  endfunction

  // ================================================================
  // Clocks and sampling
  // ================================================================
  // Outputs are sampled SAMPLE_NS ahead of every edge of every clock,
  // so no zero-delay update races the sample.
  bit      checking;
  bit      released;
  int      samples;
  int      ready_samples;
  int      valid_samples;
  int      unknown_count [OUTPUTS];
  realtime last_unknown  [OUTPUTS];

  task automatic sample();
    for (int i = 0; i < OUTPUTS; i++) begin
      if (!$isunknown(controls[i])) continue;
      last_unknown[i] = $realtime;
      if (!checking) continue;
      unknown_count[i]++;
      if (unknown_count[i] <= 5)
        $display("BENCH FAIL %s is %b at %0.3f ns", output_name(i), controls[i], $realtime);
    end
    if (checking) samples++;
    if (released && in_ready === 1'b1) ready_samples++;
    if (released && sym_valid === 1'b1) valid_samples++;
  endtask

  task automatic run_clock(ref logic clock, input real period, input real start);
    clock = 1'b0;
    #(start);
    forever begin
      #(period / 2.0 - SAMPLE_NS);
      sample();
      #(SAMPLE_NS) clock = ~clock;
    end
  endtask

  initial run_clock(clk_core, CORE_PERIOD, 1.7);
  initial run_clock(clk_fe, FE_PERIOD, 5.3);
  initial run_clock(tck, TCK_PERIOD, 13.9);

  // ================================================================
  // Reset sequence
  // ================================================================
  // Resets start together and are held for HOLD_CYCLES of tck, the
  // slowest clock. Every control output must be known from the
  // ACT_CYCLES-th rising edge of tck on, which is 20 clk_core cycles
  // into the reset, to the end of the run. trst_n is released first,
  // then rst_fe_n, then rst_core_n, and the run goes on for RUN_CYCLES
  // of tck (1,600 clk_core and 737 clk_fe cycles).
  initial begin
    rst_core_n = 1'b0;
    rst_fe_n   = 1'b0;
    trst_n     = 1'b0;
    foreach (last_unknown[i]) last_unknown[i] = -1.0;

    repeat (ACT_CYCLES) @(posedge tck);
    checking = 1'b1;
    $display("reset x: checking from %0.3f ns (%0d tck cycles into the reset)", $realtime, ACT_CYCLES);

    repeat (HOLD_CYCLES - ACT_CYCLES) @(posedge tck);
    @(negedge tck) trst_n = 1'b1;
    @(negedge clk_fe) rst_fe_n = 1'b1;
    #(CORE_RELEASE_NS) rst_core_n = 1'b1;
    released = 1'b1;
    $display("reset x: resets released by %0.3f ns", $realtime);

    repeat (RUN_CYCLES) @(posedge tck);
    checking = 1'b0;

    for (int i = 0; i < OUTPUTS; i++)
      $display("reset x: %s %0d unknown samples, last unknown at %s", output_name(i), unknown_count[i],
               last_unknown[i] < 0.0 ? "never" : $sformatf("%0.3f ns", last_unknown[i]));
    $display("reset x: %0d samples checked up to %0.3f ns, in_ready high in %0d and sym_valid in %0d after the release",
             samples, $realtime, ready_samples, valid_samples);

    // The block must have left reset: the input opens and the power-up
    // status packet is sent.
    if (ready_samples == 0) $display("BENCH FAIL in_ready never rose after the release");
    if (valid_samples == 0) $display("BENCH FAIL no status packet on the symbol stream after the release");
    if (ready_samples == 0 || valid_samples == 0)
      $fatal(1, "BENCH FAIL reset x: the block did not leave reset");
    if (unknown_count.sum() != 0)
      $fatal(1, "BENCH FAIL reset x: %0d unknown samples of control outputs", unknown_count.sum());
    $display("BENCH PASS");
    $finish;
  end

endmodule
