// ------------------------------------------------------------------
// residual_out_tb.sv   Residual output requests during a reset
// ------------------------------------------------------------------
`timescale 1ns/1ps

module residual_out_tb;

  localparam real PERIOD     = 7.5;
  localparam int  WATCHDOG   = 5000;
  localparam int  CHIPS      = 512;

  // ================================================================
  // Unit under test
  // ================================================================
  logic          clk = 1'b0;
  logic          rst_n;
  logic          clear;
  logic          window_final;
  logic [1:0]    final_slot;
  logic          res_ready;
  logic [255:0]  bank_rdata;
  wire           slot_free, rd_valid, res_valid, res_first, res_last;
  wire  [2:0]    rd_bank;
  wire  [7:0]    rd_addr;
  wire  [31:0]   res_data;

  sic_residual_out dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .scan_en      (1'b0),
    .window_final (window_final),
    .final_slot   (final_slot),
    .slot_free    (slot_free),
    .rd_valid     (rd_valid),
    .rd_bank      (rd_bank),
    .rd_addr      (rd_addr),
    .rd_ready     (1'b1),
    .bank_rdata   (bank_rdata),
    .res_ready    (res_ready),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_first    (res_first),
    .res_last     (res_last)
  );

  always #(PERIOD / 2) clk = ~clk;

  for (genvar bank = 0; bank < 8; bank++) begin : g_banks
    assign bank_rdata[32*bank +: 32] = 32'h5A00_0000 | bank;
  end

  // ================================================================
  // Invariant
  // ================================================================
  // A unit in reset requests no bank read and offers no word, from the
  // moment the reset is asserted. It is sampled every quarter period,
  // so the time between the assertion and the next edge is covered.
  int errors = 0;

  initial begin
    #(PERIOD / 8);
    forever begin
      if (!rst_n && (rd_valid !== 1'b0 || res_valid !== 1'b0 || slot_free !== 1'b0)) begin
        $error("residual output: rd_valid %b res_valid %b slot_free %b in reset at %0t",
               rd_valid, res_valid, slot_free, $time);
        errors++;
      end
      #(PERIOD / 4);
    end
  end

  // ================================================================
  // Clear as the block drives it
  // ================================================================
  // The core clear comes from a synchronizer that the core reset holds,
  // so it is high through the reset and two edges after it.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear <= 1'b1;
    end else begin
      clear <= 1'b0;
    end
  end

  task automatic reset_for(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(PERIOD / 4) rst_n = 1'b1;
    repeat (3) @(posedge clk);
  endtask

  // ================================================================
  // Sequence
  // ================================================================
  int cycles;

  initial begin
    window_final = 1'b0;
    final_slot   = 2'd0;
    res_ready    = 1'b0;

    // Power-up reset
    reset_for(4);

    // One final window, read to its last chip. The receiver takes every
    // word but the last, so the window is read but not yet sent.
    @(negedge clk);
    window_final = 1'b1;
    final_slot   = 2'd1;
    @(negedge clk);
    window_final = 1'b0;
    cycles = 0;
    while (!(res_valid && res_last) && cycles < WATCHDOG) begin
      res_ready = 1'b1;
      @(negedge clk);
      res_ready = ~(res_valid & res_last);
      cycles++;
    end
    res_ready = 1'b0;
    if (cycles >= WATCHDOG) begin
      $error("residual output: the last word of the window never came");
      errors++;
    end

    // Core reset a quarter period after an edge, between two edges
    @(posedge clk);
    #(PERIOD / 4);
    reset_for(2);

    // The unit is idle again after the reset
    repeat (20) @(posedge clk);
    if (rd_valid || res_valid) begin
      $error("residual output: requests after the reset");
      errors++;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(PERIOD * WATCHDOG * 2);
    $display("BENCH FAIL watchdog");
    $fatal(1, "residual output: watchdog");
  end

endmodule
