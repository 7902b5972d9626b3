// ------------------------------------------------------------------
// scan_shift_tb.sv   Scan shift through every chain
// ------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS     = 10;
  localparam real PERIOD     = 40.0;
  localparam real RISE_AT    = 10.0;
  localparam real FALL_AT    = 30.0;
  localparam real STROBE_AT  = 5.0;
  localparam int  ONE_AT     = 16;
  localparam int  TOGGLE_AT  = 48;
  localparam int  RANDOM_AT  = 112;
  localparam int  TAIL       = 128;
  localparam int  MAX_ERRORS = 10;

  // ================================================================
  // Design under test
  // ================================================================
  logic        clock;
  logic        rst_core_n, rst_fe_n, trst_n;
  logic        scan_en, test_mode;
  logic [9:0]  scan_in;
  wire  [9:0]  scan_out;
  wire         in_ready, sym_valid, sym_tag, sym_first, sym_last;
  wire         res_valid, res_first, res_last, tdo;
  wire  [31:0] sym_data, res_data;

  // All three shift clocks pulse together.
  sic dut (
    .clk_core   (clock),
    .rst_core_n (rst_core_n),
    .clk_fe     (clock),
    .rst_fe_n   (rst_fe_n),
    .in_valid   (1'b0),
    .in_ready   (in_ready),
    .in_data    (32'd0),
    .in_tag     (1'b0),
    .in_first   (1'b0),
    .in_last    (1'b0),
    .sym_valid  (sym_valid),
    .sym_ready  (1'b0),
    .sym_data   (sym_data),
    .sym_tag    (sym_tag),
    .sym_first  (sym_first),
    .sym_last   (sym_last),
    .res_valid  (res_valid),
    .res_ready  (1'b0),
    .res_data   (res_data),
    .res_first  (res_first),
    .res_last   (res_last),
    .tck        (clock),
    .tms        (1'b1),
    .tdi        (1'b0),
    .tdo        (tdo),
    .trst_n     (trst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ================================================================
  // Chain lengths and patterns
  // ================================================================
  logic [15:0] lengths [CHAINS];
  int          longest;
  int          cycles;
  logic        pattern [CHAINS][];

  // Each chain gets its own stream, so crossed chains of equal length
  // fail too: a single one at a position of its own, alternating bits
  // through every flop, then pseudo-random bits to the end.
  function automatic void make_pattern(input int chain);
    logic [31:0] state;

    state = 32'h9e37_79b9 ^ (chain * 32'h0101_0101);
    pattern[chain] = new[cycles];
    for (int k = 0; k < cycles; k++) begin
      if (k < TOGGLE_AT)      pattern[chain][k] = (k == ONE_AT + chain);
      else if (k < RANDOM_AT) pattern[chain][k] = k[0];
      else begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][k] = state[0];
      end
    end
  endfunction

  task automatic load_lengths();
    string file;

    if (!$value$plusargs("chains=%s", file))
      $fatal(1, "BENCH FAIL no +chains=FILE with the chain lengths");
    foreach (lengths[i]) lengths[i] = 'x;
    $readmemh(file, lengths);
    longest = 0;
    foreach (lengths[i]) begin
      if ($isunknown(lengths[i]) || lengths[i] == 0)
        $fatal(1, "BENCH FAIL %s gives no length for chain %0d", file, i);
      if (lengths[i] > longest) longest = lengths[i];
    end
    cycles = longest + RANDOM_AT + TAIL;
  endtask

  // ================================================================
  // Shift
  // ================================================================
  // Each cycle forces scan_in at its start, strobes scan_out at
  // STROBE_AT, and pulses the clocks high from RISE_AT to FALL_AT. The
  // rising edge comes first, so a chain whose falling-edge flops lead
  // moves one place a cycle like any other. A bit forced in cycle k is
  // strobed in cycle k + length.
  int errors  [CHAINS];
  int checked [CHAINS];

  task automatic strobe(input int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int   bit_at;
      logic expected;

      bit_at = cycle - lengths[chain];
      if (bit_at < 0) continue;
      expected = pattern[chain][bit_at];
      checked[chain]++;
      if (scan_out[chain] !== expected) begin
        errors[chain]++;
        if (errors[chain] <= MAX_ERRORS)
          $display("BENCH FAIL chain %0d: cycle %0d scan_out %b, expected %b (bit %0d of the stream)",
                   chain, cycle, scan_out[chain], expected, bit_at);
      end
    end
  endtask

  initial begin
    clock      = 1'b0;
    rst_core_n = 1'b0;
    rst_fe_n   = 1'b0;
    trst_n     = 1'b0;
    test_mode  = 1'b1;
    scan_en    = 1'b0;
    scan_in    = '0;
    load_lengths();
    for (int chain = 0; chain < CHAINS; chain++) make_pattern(chain);
    $display("scan shift: %0d cycles of %0.1f ns, longest chain %0d", cycles, PERIOD, longest);

    // reset, release, shift enable
    repeat (4) begin
      #(RISE_AT) clock = 1'b1;
      #(FALL_AT - RISE_AT) clock = 1'b0;
      #(PERIOD - FALL_AT);
    end
    rst_core_n = 1'b1;
    rst_fe_n   = 1'b1;
    trst_n     = 1'b1;
    #(PERIOD);
    scan_en = 1'b1;
    #(PERIOD);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][cycle];
      #(STROBE_AT);
      strobe(cycle);
      #(RISE_AT - STROBE_AT) clock = 1'b1;
      #(FALL_AT - RISE_AT) clock = 1'b0;
      #(PERIOD - FALL_AT);
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("scan shift: chain %0d  length %5d  %5d bits checked  %0d wrong",
               chain, lengths[chain], checked[chain], errors[chain]);
    if (errors.sum() != 0)
      $fatal(1, "BENCH FAIL scan shift: %0d wrong bits", errors.sum());
    $display("BENCH PASS");
    $finish;
  end

endmodule
