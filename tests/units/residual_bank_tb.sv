// ------------------------------------------------------------------
// residual_bank_tb.sv   Read data of a residual bank against writes
// ------------------------------------------------------------------
`timescale 1ns/1ps

module residual_bank_tb;

  localparam real PERIOD      = 7.5;
  localparam int  RANDOM_RUNS = 4000;
  localparam int  ADDRESSES   = 8;

  // ================================================================
  // Unit under test
  // ================================================================
  logic        clk = 1'b0;
  logic        rst_n;
  logic        clear;
  logic        a_ren;
  logic [7:0]  a_addr;
  logic        b_wen;
  logic [7:0]  b_addr;
  logic [31:0] b_wdata;
  logic        bist_sel;
  logic        bist_b_wen;
  logic [7:0]  bist_b_addr;
  logic [31:0] bist_b_wdata;
  wire  [31:0] a_rdata, raw_rdata;

  sic_residual_bank dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .scan_en      (1'b0),
    .a_ren        (a_ren),
    .a_addr       (a_addr),
    .a_rdata      (a_rdata),
    .raw_rdata    (raw_rdata),
    .b_wen        (b_wen),
    .b_addr       (b_addr),
    .b_wdata      (b_wdata),
    .bist_sel     (bist_sel),
    .bist_a_ren   (1'b0),
    .bist_a_addr  (8'd0),
    .bist_b_wen   (bist_b_wen),
    .bist_b_addr  (bist_b_addr),
    .bist_b_wdata (bist_b_wdata)
  );

  always #(PERIOD / 2) clk = ~clk;

  // ================================================================
  // Clear as the block drives it
  // ================================================================
  // The core clear is high through a reset and two edges after it, and
  // through a memory test. The bench adds clears of its own.
  logic [1:0] release_count;
  logic       extra_clear;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_count <= 2'd0;
    end else if (release_count != 2'd2) begin
      release_count <= release_count + 2'd1;
    end
  end

  assign clear = (release_count != 2'd2) | bist_sel | extra_clear;

  // ================================================================
  // Reference memory and read check
  // ================================================================
  // A read returns the newest word written to its address at or before
  // the edge at which its data is used, two edges after the read. A
  // clear at either of those edges drops the read, as in the unit.
  logic [31:0] memory [256];
  logic        known  [256];
  logic        read_1, read_2;
  logic [7:0]  read_addr_1, read_addr_2;
  int          errors = 0;
  int          checks = 0;

  initial begin
    for (int i = 0; i < 256; i++) begin
      known[i] = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (bist_sel ? bist_b_wen : b_wen) begin
      memory[bist_sel ? bist_b_addr : b_addr] = bist_sel ? bist_b_wdata : b_wdata;
      known[bist_sel ? bist_b_addr : b_addr]  = 1'b1;
    end
    read_2      = read_1 & ~clear & rst_n;
    read_addr_2 = read_addr_1;
    read_1      = a_ren & ~clear & rst_n;
    read_addr_1 = a_addr;
    #(PERIOD / 4);
    if (read_2 && known[read_addr_2]) begin
      checks++;
      if (a_rdata !== memory[read_addr_2]) begin
        $error("residual bank: read of address %0d gave %h, the newest write was %h (memory %h) at %0t",
               read_addr_2, a_rdata, memory[read_addr_2], raw_rdata, $time);
        errors++;
      end
    end
  end

  // ================================================================
  // Stimulus
  // ================================================================
  task automatic idle();
    a_ren      = 1'b0;
    b_wen      = 1'b0;
    bist_b_wen = 1'b0;
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data);
    @(negedge clk);
    idle();
    b_wen   = 1'b1;
    b_addr  = address;
    b_wdata = data;
    @(negedge clk);
    b_wen = 1'b0;
  endtask

  task automatic read(input logic [7:0] address);
    @(negedge clk);
    idle();
    a_ren  = 1'b1;
    a_addr = address;
    @(negedge clk);
    a_ren = 1'b0;
    repeat (3) @(negedge clk);
  endtask

  initial begin
    rst_n        = 1'b0;
    bist_sel     = 1'b0;
    extra_clear  = 1'b0;
    a_addr       = 8'd0;
    b_addr       = 8'd0;
    b_wdata      = 32'd0;
    bist_b_addr  = 8'd0;
    bist_b_wdata = 32'd0;
    idle();
    repeat (4) @(posedge clk);
    #(PERIOD / 4) rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // Write port left on the last write
    write(8'd5, 32'h1111_1111);
    read(8'd5);

    // Memory test over the bank. The write port keeps its last address
    // and data, which the history takes in on every clear edge.
    @(negedge clk);
    bist_sel = 1'b1;
    repeat (6) @(negedge clk);
    bist_b_wen   = 1'b1;
    bist_b_addr  = 8'd5;
    bist_b_wdata = 32'h0000_0000;
    @(negedge clk);
    bist_b_wen = 1'b0;
    repeat (3) @(negedge clk);
    bist_sel = 1'b0;

    // First read after the test, with no write since the clear
    repeat (2) @(negedge clk);
    read(8'd5);

    // Random traffic on a few addresses, so that forwarding from every
    // history entry is used, with short clears in between
    for (int i = 0; i < ADDRESSES; i++) begin
      write(8'(i), $urandom);
    end
    for (int run = 0; run < RANDOM_RUNS; run++) begin
      @(negedge clk);
      a_ren       = ($urandom % 3) != 0;
      a_addr      = 8'($urandom % ADDRESSES);
      extra_clear = ($urandom % 100) == 0;
      b_wen       = ~extra_clear & (($urandom % 2) != 0);
      b_addr      = 8'($urandom % ADDRESSES);
      b_wdata     = $urandom;
    end
    @(negedge clk);
    idle();
    extra_clear = 1'b0;
    repeat (4) @(negedge clk);

    $display("residual bank: %0d reads checked", checks);
    if (errors == 0 && checks > RANDOM_RUNS / 2) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in %0d reads", errors, checks);
    end
    $finish;
  end

endmodule
