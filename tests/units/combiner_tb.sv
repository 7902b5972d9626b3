// ------------------------------------------------------------------
// combiner_tb.sv   Combiner outputs without the left-out symbols
// ------------------------------------------------------------------
`timescale 1ns/1ps

module combiner_tb;

  import sic_pkg::*;

  localparam real PERIOD   = 7.5;
  localparam int  WINDOWS  = 40;
  localparam int  WATCHDOG = 2000;

  // ================================================================
  // Two copies of the unit
  // ================================================================
  // Both copies take the same jobs, parts and range ends, except the
  // values of the parts that a first window leaves out (symbols before
  // data_first), which copy B takes inverted. Every output of the two
  // must agree in every cycle.
  logic                     clk = 1'b0;
  logic                     rst_n;
  logic                     clear;
  logic                     job_start;
  logic                     job_first;
  logic [SLOT_W-1:0]        job_slot;
  logic [USER_W-1:0]        job_user;
  logic [7:0]               job_phase;
  logic [2:0]               job_sf_sel;
  logic [SLOT_W-1:0]        dec_slot;
  logic [LANES-1:0]         part_valid;
  logic [LANES-1:0]         part_parity;
  logic [LANES*INDEX_W-1:0] part_index;
  logic [LANES*SUM_W-1:0]   part_value [2];
  logic [LANES-1:0]         edge_valid;
  logic [LANES-1:0]         edge_parity;
  logic [LANES*SUM_W-1:0]   edge_head_d;
  logic [LANES*SUM_W-1:0]   edge_tail_d;
  logic [LANES*SUM_W-1:0]   edge_head_c;
  logic [LANES*SUM_W-1:0]   edge_tail_c;
  logic [LANES*INDEX_W-1:0] edge_index_d;
  logic [LANES*2-1:0]       edge_index_c;

  wire                      busy        [2];
  wire                      user_ready  [2];
  wire                      dec_ready   [2];
  wire  [63:0]              dec_data    [2];
  wire  [1:0]               dec_control [2];
  wire                      store_en    [2];
  wire                      store_we    [2];
  wire  [1:0]               store_mem   [2];
  wire  [ADDR_W-1:0]        store_addr  [2];
  wire  [WORD_W-1:0]        store_wdata [2];
  logic [WORD_W-1:0]        store_rdata [2];

  for (genvar c = 0; c < 2; c++) begin : g_copy
    sic_combiner #(.LANES(LANES)) dut (
      .clk          (clk),
      .rst_n        (rst_n),
      .clear        (clear),
      .scan_en      (1'b0),
      .job_start    (job_start),
      .job_cancel   (1'b0),
      .job_first    (job_first),
      .job_head     (1'b1),
      .job_slot     (job_slot),
      .job_user     (job_user),
      .job_phase    (job_phase),
      .job_sf_sel   (job_sf_sel),
      .pair         (1'b0),
      .busy         (busy[c]),
      .user_ready   (user_ready[c]),
      .dec_slot     (dec_slot),
      .dec_ready    (dec_ready[c]),
      .dec_data     (dec_data[c]),
      .dec_control  (dec_control[c]),
      .part_valid   (part_valid),
      .part_parity  (part_parity),
      .part_index   (part_index),
      .part_value   (part_value[c]),
      .edge_valid   (edge_valid),
      .edge_parity  (edge_parity),
      .edge_head_d  (edge_head_d),
      .edge_tail_d  (edge_tail_d),
      .edge_head_c  (edge_head_c),
      .edge_tail_c  (edge_tail_c),
      .edge_index_d (edge_index_d),
      .edge_index_c (edge_index_c),
      .edge_flags   ('0),
      .store_en     (store_en[c]),
      .store_we     (store_we[c]),
      .store_mem    (store_mem[c]),
      .store_addr   (store_addr[c]),
      .store_wdata  (store_wdata[c]),
      .store_rdata  (store_rdata[c])
    );

    // Symbol store of this copy. Read data comes on the second edge
    // after the request, as through the store's memories and select.
    logic [WORD_W-1:0] memory [4][256];
    logic [WORD_W-1:0] read_1;

    initial begin
      for (int m = 0; m < 4; m++) begin
        for (int a = 0; a < 256; a++) begin
          memory[m][a] = WORD_W'(32'h3c00_0000 | (m << 8) | a);
        end
      end
    end

    always @(posedge clk) begin
      if (store_en[c]) begin
        if (store_we[c]) begin
          memory[store_mem[c]][store_addr[c]] <= store_wdata[c];
        end
        read_1 <= memory[store_mem[c]][store_addr[c]];
      end
      store_rdata[c] <= read_1;
    end
  end

  always #(PERIOD / 2) clk = ~clk;

  // ================================================================
  // Invariant
  // ================================================================
  int errors     = 0;
  int writes     = 0;
  int left_out   = 0;
  int kept       = 0;

  always @(negedge clk) begin
    if (rst_n && (busy[0] !== busy[1] || user_ready[0] !== user_ready[1] || dec_ready[0] !== dec_ready[1]
                  || dec_data[0] !== dec_data[1] || dec_control[0] !== dec_control[1]
                  || store_en[0] !== store_en[1] || store_we[0] !== store_we[1]
                  || store_mem[0] !== store_mem[1] || store_addr[0] !== store_addr[1]
                  || store_wdata[0] !== store_wdata[1])) begin
      if (errors < 10) begin
        $error("combiner: copies apart at %0t: store %b%b %0d:%h %h / %b%b %0d:%h %h, decisions %h / %h", $time,
               store_en[0], store_we[0], store_mem[0], store_addr[0], store_wdata[0], store_en[1], store_we[1],
               store_mem[1], store_addr[1], store_wdata[1], dec_data[0], dec_data[1]);
      end
      errors++;
    end
    if (store_en[0] && store_we[0]) begin
      writes++;
    end
  end

  // ================================================================
  // One window of one user
  // ================================================================
  // The parts of the window's symbols come one at a time from the lane
  // whose range holds them, then all range ends at once for the walk.
  logic parity;

  task automatic wait_ready();
    int cycles;
    cycles = 0;
    while (!(user_ready[0] && !busy[0]) && cycles < WATCHDOG) begin
      @(negedge clk);
      cycles++;
    end
    if (cycles >= WATCHDOG) begin
      $error("combiner: no free buffer after %0d cycles", WATCHDOG);
      errors++;
    end
  endtask

  task automatic window(input bit first, input int phase, input int sf_sel, input int slot, input int user);
    int sf;
    int symbols;
    int data_first;

    sf         = 8 << sf_sel;
    symbols    = 64 >> sf_sel;
    data_first = first ? (phase + sf - 1) / sf : 0;

    wait_ready();
    job_start  = 1'b1;
    job_first  = first;
    job_slot   = SLOT_W'(slot);
    job_user   = USER_W'(user);
    job_phase  = 8'(phase);
    job_sf_sel = 3'(sf_sel);
    parity     = ~parity;
    @(negedge clk);
    job_start  = 1'b0;
    repeat (6) @(negedge clk);

    for (int s = 0; s < symbols; s++) begin
      logic [SUM_W-1:0] value;
      int               lane;
      value = {$urandom};
      lane  = ((s * sf) / range_chips(LANES) < LANES) ? (s * sf) / range_chips(LANES) : LANES - 1;
      part_valid                        = '0;
      part_valid[lane]                  = 1'b1;
      part_parity                       = {LANES{parity}};
      part_index[lane*INDEX_W +: INDEX_W] = INDEX_W'(s);
      part_value[0][lane*SUM_W +: SUM_W]  = value;
      part_value[1][lane*SUM_W +: SUM_W]  = (s < data_first) ? ~value : value;
      if (s < data_first) begin
        left_out++;
      end else begin
        kept++;
      end
      @(negedge clk);
      part_valid = '0;
      @(negedge clk);
    end

    repeat (4) @(negedge clk);
    edge_valid  = '1;
    edge_parity = {LANES{parity}};
    for (int l = 0; l < LANES; l++) begin
      edge_head_d[l*SUM_W +: SUM_W] = {$urandom};
      edge_tail_d[l*SUM_W +: SUM_W] = {$urandom};
      edge_head_c[l*SUM_W +: SUM_W] = {$urandom};
      edge_tail_c[l*SUM_W +: SUM_W] = {$urandom};
    end
    @(negedge clk);
    edge_valid = '0;
    dec_slot   = SLOT_W'(slot);
  endtask

  // ================================================================
  // Sequence
  // ================================================================
  initial begin
    rst_n        = 1'b0;
    clear        = 1'b1;
    job_start    = 1'b0;
    job_first    = 1'b0;
    job_slot     = '0;
    job_user     = '0;
    job_phase    = '0;
    job_sf_sel   = '0;
    dec_slot     = '0;
    part_valid   = '0;
    part_parity  = '0;
    part_index   = '0;
    part_value   = '{default: '0};
    edge_valid   = '0;
    edge_parity  = '0;
    edge_head_d  = '0;
    edge_tail_d  = '0;
    edge_head_c  = '0;
    edge_tail_c  = '0;
    edge_index_d = '0;
    edge_index_c = '0;
    parity       = 1'b0;
    repeat (4) @(posedge clk);
    #(PERIOD / 4) rst_n = 1'b1;
    repeat (2) @(negedge clk);
    clear = 1'b0;

    // A first window of each user, then windows that carry on, at
    // every spreading factor and with phases that leave symbols out
    for (int w = 0; w < WINDOWS; w++) begin
      automatic int slot = w % 8;
      automatic bit first = (w < 8) || ($urandom_range(0, 3) == 0);
      automatic int phase = (w % 5 == 4) ? 0 : $urandom_range(1, 255);
      window(first, phase, w % 6, slot, (w * 7) % USERS);
    end
    wait_ready();
    repeat (20) @(negedge clk);

    if (left_out == 0 || kept == 0 || writes == 0) begin
      $error("combiner: %0d parts left out, %0d kept, %0d store writes", left_out, kept, writes);
      errors++;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
