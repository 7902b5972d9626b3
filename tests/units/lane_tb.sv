// ------------------------------------------------------------------
// lane_tb.sv   Lane despread parts and cancel write-back
// ------------------------------------------------------------------
`timescale 1ns/1ps

module lane_tb #(
  parameter int INDEX = 3
);

  import sic_pkg::*;

  localparam real PERIOD = 7.5;
  localparam int  LANES  = 8;
  localparam int  RANGE  = range_chips(LANES);
  localparam int  START  = INDEX * RANGE;
  localparam int  LENGTH = (INDEX == LANES - 1) ? last_chips(LANES) : RANGE;
  localparam int  CHIPS  = 2048;
  localparam int  DRAIN  = 24;

  // ================================================================
  // Unit under test
  // ================================================================
  logic                 clk = 1'b0;
  logic                 rst_n;
  logic                 clear;
  logic                 state_load;
  logic [STATE_W-1:0]   state_next;
  logic                 job_start;
  logic                 job_cancel;
  logic                 job_first;
  logic                 job_head;
  logic                 job_tail;
  logic [9:0]           job_base;
  logic [9:0]           job_limit;
  logic [6:0]           job_delay;
  logic [7:0]           job_phase;
  logic [2:0]           job_sf_sel;
  logic [1:0]           window_slot;
  logic [WORD_W-1:0]    job_tap;
  logic [8*PRE_W-1:0]   job_products;
  logic [WORD_W-1:0]    weight_tap;
  logic [8*PRE_W-1:0]   regen_products;
  logic [63:0]          dec_data;
  logic [1:0]           dec_control;
  logic [WORD_W-1:0]    rd_data;
  wire                  idle, capture, rd_valid, valid_2, valid_3, wr_valid;
  wire  [STATE_W-1:0]   state;
  wire  [2:0]           rd_bank, bank_2, bank_3, wr_bank;
  wire  [ADDR_W-1:0]    rd_addr, addr_2, addr_3, wr_addr;
  wire  [WORD_W-1:0]    wr_data;
  wire                  part_valid, part_parity, edge_valid, edge_parity;
  wire  [INDEX_W-1:0]   part_index, edge_index_d;
  wire  [SUM_W-1:0]     part_value, edge_head_d, edge_tail_d, edge_head_c, edge_tail_c;
  wire  [1:0]           edge_index_c;
  wire  [5:0]           edge_flags;

  sic_lane #(.LANES(LANES), .INDEX(INDEX)) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .scan_en      (1'b0),
    .state_load   (state_load),
    .state_next   (state_next),
    .code_restart (1'b0),
    .code_number  ('0),
    .job_start    (job_start),
    .job_cancel   (job_cancel),
    .job_first    (job_first),
    .job_head     (job_head),
    .job_tail     (job_tail),
    .job_base     (job_base),
    .job_limit    (job_limit),
    .job_delay    (job_delay),
    .job_phase    (job_phase),
    .job_sf_sel   (job_sf_sel),
    .window_slot  (window_slot),
    .weight_tap     (weight_tap),
    .regen_products (regen_products),
    .dec_data     (dec_data),
    .dec_control  (dec_control),
    .idle         (idle),
    .state        (state),
    .capture      (capture),
    .rd_valid     (rd_valid),
    .rd_bank      (rd_bank),
    .rd_addr      (rd_addr),
    .valid_2      (valid_2),
    .bank_2       (bank_2),
    .addr_2       (addr_2),
    .valid_3      (valid_3),
    .bank_3       (bank_3),
    .addr_3       (addr_3),
    .rd_data      (rd_data),
    .fwd_near     (1'b0),
    .near_data    (32'd0),
    .wr_valid     (wr_valid),
    .wr_bank      (wr_bank),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .part_valid   (part_valid),
    .part_parity  (part_parity),
    .part_index   (part_index),
    .part_value   (part_value),
    .edge_valid   (edge_valid),
    .edge_parity  (edge_parity),
    .edge_head_d  (edge_head_d),
    .edge_tail_d  (edge_tail_d),
    .edge_head_c  (edge_head_c),
    .edge_tail_c  (edge_tail_c),
    .edge_index_d (edge_index_d),
    .edge_index_c (edge_index_c),
    .edge_flags   (edge_flags)
  );

  // The clock stops low while clock_on is low.
  logic clock_on = 1'b1;

  always #(PERIOD / 2) if (clock_on || clk) clk = ~clk;

  // Tap and products follow the job to the stages that use them, as
  // the scheduler drives them.
  logic [3:0]           start_pipe = '0;
  logic [WORD_W-1:0]    run_tap;
  logic [8*PRE_W-1:0]   run_products;

  always @(posedge clk) begin
    start_pipe <= {start_pipe[2:0], job_start};
    if (job_start) begin
      run_tap      <= job_tap;
      run_products <= job_products;
    end
    if (start_pipe[2]) regen_products <= run_products;
    if (start_pipe[3]) weight_tap <= run_tap;
  end

  // ================================================================
  // Residual memory
  // ================================================================
  // A read returns on the third edge after its issue, a write lands on
  // the edge after it is offered, as through the crossbar and a bank.
  logic [WORD_W-1:0] memory [CHIPS];
  logic              read_1;
  logic              read_2;
  logic [10:0]       chip_1;
  logic [10:0]       chip_2;
  int                writes;
  int                errors;
  int                parts_seen;
  int                captures;
  logic [SUM_W-1:0]  part_got [int];
  logic [STATE_W-1:0] captured;
  logic              force_tap = 1'b0;

  always @(posedge clk) begin
    read_1 <= rd_valid;
    chip_1 <= {rd_addr, rd_bank};
    read_2 <= read_1;
    chip_2 <= chip_1;
    rd_data <= memory[chip_2];
    if (wr_valid) begin
      memory[{wr_addr, wr_bank}] <= wr_data;
      writes++;
    end
    if (part_valid) begin
      part_got[int'(part_index)] = part_value;
      parts_seen++;
    end
    if (capture) begin
      captured = state;
      captures++;
    end
  end

  // ================================================================
  // Reference arithmetic
  // ================================================================
  // Code bits from the state at the lane's first chip, by the
  // recurrence of the specification, one entry per chip and 32 beyond.
  bit code_x [LENGTH + 32];
  bit code_y [LENGTH + 32];

  task automatic make_code(input logic [STATE_W-1:0] start);
    for (int i = 0; i < 25; i++) begin
      code_x[i] = start[i];
      code_y[i] = start[25 + i];
    end
    for (int i = 25; i < LENGTH + 32; i++) begin
      code_x[i] = code_x[i - 22] ^ code_x[i - 25];
      code_y[i] = code_y[i - 22] ^ code_y[i - 23] ^ code_y[i - 24] ^ code_y[i - 25];
    end
  endtask

  // sI and sQ of lane chip t, odd_start giving the global parity of t = 0
  task automatic scrambling(input int t, input bit odd_start, output int s_i, output int s_q);
    int even;
    bit c1;
    bit c2;
    bit odd;
    odd  = odd_start ^ t[0];
    even = odd ? t - 1 : t;
    c1   = code_x[t] ^ code_y[t];
    c2   = code_x[even + 4] ^ code_x[even + 7] ^ code_x[even + 18]
         ^ code_y[even + 4] ^ code_y[even + 6] ^ code_y[even + 17];
    s_i  = c1 ? -1 : 1;
    s_q  = s_i * (odd ? -1 : 1) * (c2 ? -1 : 1);
  endtask

  function automatic int part8(input logic [31:0] word, input int index);
    return int'($signed(word[8*index +: 8]));
  endfunction

  function automatic int saturate(input int value);
    return (value > 127) ? 127 : (value < -128) ? -128 : value;
  endfunction

  function automatic logic [10:0] chip_of(input int base, input int delay, input int t);
    return 11'({window_slot, 9'd0} + base + START + delay + t);
  endfunction

  // ================================================================
  // Job drive
  // ================================================================
  task automatic load_state(input logic [STATE_W-1:0] value);
    @(negedge clk);
    state_load = 1'b1;
    state_next = value;
    @(negedge clk);
    state_load = 1'b0;
  endtask

  task automatic start_job();
    job_start = 1'b1;
    @(negedge clk);
    job_start = 1'b0;
  endtask

  task automatic drain();
    repeat (RANGE + DRAIN) @(negedge clk);
    if (!idle) begin
      $error("lane: not idle %0d cycles after its last job", RANGE + DRAIN);
      errors++;
    end
  endtask

  // ================================================================
  // Despread of two fingers of one user
  // ================================================================
  // Both fingers run back to back, so the parts of the range hold the
  // sum over the fingers; symbols within the range come out one by
  // one, the parts at the range ends as edges.
  task automatic despread_check(input int phase, input int sf_sel, input bit first);
    int                 sf;
    int                 mask;
    int                 lead;
    int                 head_index;
    int                 delays [2];
    logic [WORD_W-1:0]  taps [2];
    logic [STATE_W-1:0] start;
    longint             expect_d [16];
    longint             expect_c [2];
    int                 part_d;
    int                 part_c;
    int                 first_part_end_d;
    int                 first_part_end_c;
    bit                 aligned_d;
    bit                 aligned_c;
    int                 capture_chip;

    sf    = 8 << sf_sel;
    mask  = sf - 1;
    lead  = ((phase & mask) == 0) ? sf : (phase & mask);
    head_index = (START + sf - lead) >> (3 + sf_sel);
    start = {$urandom, $urandom};
    for (int f = 0; f < 2; f++) begin
      delays[f] = $urandom_range(0, 127);
      taps[f]   = force_tap ? 32'h80808080 : $urandom;
    end
    for (int i = 0; i < 16; i++) expect_d[i] = 0;
    for (int i = 0; i < 2; i++) expect_c[i] = 0;

    // Reference parts over both fingers
    make_code(start);
    part_d = 0;
    part_c = 0;
    first_part_end_d = -1;
    first_part_end_c = -1;
    aligned_d = ((START - phase) & mask) == 0;
    aligned_c = ((START - phase) & 255) == 0;
    capture_chip = -1;
    for (int t = 0; t < LENGTH; t++) begin
      int position;
      int s_i;
      int s_q;
      position = (START + t - phase) & 255;
      if (t > 0 && (position & mask) == 0) begin
        if (first_part_end_d < 0) first_part_end_d = 1;
        part_d++;
      end
      if (t > 0 && position == 0) begin
        if (first_part_end_c < 0) first_part_end_c = 1;
        part_c++;
      end
      if (first && position == 0 && START + t < 256) capture_chip = t;
      scrambling(t, START % 2, s_i, s_q);
      for (int f = 0; f < 2; f++) begin
        logic [WORD_W-1:0] word;
        word = memory[chip_of(0, delays[f], t)];
        for (int a = 0; a < 2; a++) begin
          int r_i;
          int r_q;
          int y_i;
          int y_q;
          int code_d;
          r_i = part8(word, 2 * a);
          r_q = part8(word, 2 * a + 1);
          y_i = r_i * s_i + r_q * s_q;
          y_q = r_q * s_i - r_i * s_q;
          code_d = ((position % 4) < 2) ? 1 : -1;
          expect_d[part_d] += code_d * (part8(taps[f], 2 * a) * y_i + part8(taps[f], 2 * a + 1) * y_q);
          expect_c[part_c] += part8(taps[f], 2 * a) * y_q - part8(taps[f], 2 * a + 1) * y_i;
        end
      end
    end

    // Two jobs, the second on the edge of the first one's last chip
    part_got.delete();
    parts_seen = 0;
    captures   = 0;
    load_state(start);
    job_cancel = 1'b0;
    job_first  = first;
    job_base   = '0;
    job_limit  = 10'd512;
    job_phase  = 8'(phase);
    job_sf_sel = 3'(sf_sel);
    job_delay  = 7'(delays[0]);
    job_tap    = taps[0];
    job_head   = 1'b1;
    job_tail   = 1'b0;
    start_job();
    load_state(start);
    repeat (RANGE - 3) @(negedge clk);
    job_delay  = 7'(delays[1]);
    job_tap    = taps[1];
    job_head   = 1'b0;
    job_tail   = 1'b1;
    start_job();
    drain();

    // Symbols within the range
    for (int p = 0; p <= part_d; p++) begin
      bit complete;
      complete = (p > 0 || aligned_d) && (p < part_d || ((START + LENGTH - phase) & mask) == 0);
      if (complete) begin
        if (!part_got.exists(head_index + p)) begin
          $error("lane: symbol %0d (part %0d) not handed on", head_index + p, p);
          errors++;
        end else if ($signed(part_got[head_index + p]) !== SUM_W'(expect_d[p])) begin
          $error("lane: symbol %0d sum %0d, expected %0d", head_index + p, $signed(part_got[head_index + p]),
                 expect_d[p]);
          errors++;
        end
      end
    end

    // Range ends
    if ($signed(edge_head_d) !== SUM_W'(expect_d[0]) || $signed(edge_tail_d) !== SUM_W'(expect_d[part_d])) begin
      $error("lane: DPDCH range ends %0d %0d, expected %0d %0d", $signed(edge_head_d), $signed(edge_tail_d),
             expect_d[0], expect_d[part_d]);
      errors++;
    end
    if ($signed(edge_head_c) !== SUM_W'(expect_c[0]) || $signed(edge_tail_c) !== SUM_W'(expect_c[part_c])) begin
      $error("lane: DPCCH range ends %0d %0d, expected %0d %0d", $signed(edge_head_c), $signed(edge_tail_c),
             expect_c[0], expect_c[part_c]);
      errors++;
    end
    if (edge_index_d !== INDEX_W'(head_index) || edge_flags[0] !== !aligned_d || edge_flags[3] !== !aligned_c) begin
      $error("lane: range end index %0d flags %b, expected %0d with heads %b %b", edge_index_d, edge_flags,
             head_index, !aligned_d, !aligned_c);
      errors++;
    end

    // Code state after the range and at the first DPCCH boundary
    if (state !== advance(start, LENGTH)) begin
      $error("lane: code state after the range differs from the state %0d chips on", LENGTH);
      errors++;
    end
    if (captures != 2 * (capture_chip >= 0) || (capture_chip >= 0 && captured !== advance(start, capture_chip))) begin
      $error("lane: %0d captures, expected %0d at chip %0d", captures, 2 * (capture_chip >= 0), capture_chip);
      errors++;
    end
  endtask

  // ================================================================
  // Cancel of one finger
  // ================================================================
  // Every chip of the range below the limit becomes r - e, each part
  // saturated, with e regenerated from the decisions, gains and tap;
  // all other chips stay as they were.
  task automatic cancel_check(input int phase, input int sf_sel, input int base, input int limit);
    int                 sf;
    int                 delay;
    int                 beta_d;
    int                 beta_c;
    logic [WORD_W-1:0]  tap;
    logic [STATE_W-1:0] start;
    logic [WORD_W-1:0]  earlier [CHIPS];
    logic [WORD_W-1:0]  expect_word [CHIPS];
    int                 cancelled;

    sf     = 8 << sf_sel;
    delay  = $urandom_range(0, 127);
    beta_d = $urandom_range(0, 15);
    beta_c = $urandom_range(0, 15);
    tap    = $urandom;
    start  = {$urandom, $urandom};
    dec_data    = {$urandom, $urandom};
    dec_control = 2'($urandom);

    for (int a = 0; a < 2; a++) begin
      int hs;
      int hd;
      hs = part8(tap, 2 * a) + part8(tap, 2 * a + 1);
      hd = part8(tap, 2 * a) - part8(tap, 2 * a + 1);
      job_products[PRE_W*(4*a+0) +: PRE_W] = PRE_W'(hd * beta_d - hs * beta_c);
      job_products[PRE_W*(4*a+1) +: PRE_W] = PRE_W'(hd * beta_d + hs * beta_c);
      job_products[PRE_W*(4*a+2) +: PRE_W] = PRE_W'(hs * beta_d + hd * beta_c);
      job_products[PRE_W*(4*a+3) +: PRE_W] = PRE_W'(hs * beta_d - hd * beta_c);
    end

    // Reference
    make_code(start);
    earlier      = memory;
    expect_word = memory;
    cancelled   = 0;
    for (int t = 0; t < LENGTH; t++) begin
      int            s_i;
      int            s_q;
      int            chip;
      int            d;
      int            c;
      int            code_d;
      int            a_value;
      int            b_value;
      int            u_i;
      int            u_q;
      logic [10:0]   target;
      logic [WORD_W-1:0] word;
      chip = START + t;
      if (chip >= limit) continue;
      scrambling(t, (base + START) % 2 != 0, s_i, s_q);
      d       = dec_data[chip / sf] ? -1 : 1;
      c       = dec_control[chip / 256] ? -1 : 1;
      code_d  = ((chip % 4) < 2) ? 1 : -1;
      a_value = beta_d * d * code_d;
      b_value = beta_c * c;
      u_i     = s_i * a_value - s_q * b_value;
      u_q     = s_i * b_value + s_q * a_value;
      target  = chip_of(base, delay, t);
      word    = earlier[target];
      for (int a = 0; a < 2; a++) begin
        int h_i;
        int h_q;
        int e_i;
        int e_q;
        h_i = part8(tap, 2 * a);
        h_q = part8(tap, 2 * a + 1);
        e_i = (h_i * u_i - h_q * u_q + 16) >>> 5;
        e_q = (h_i * u_q + h_q * u_i + 16) >>> 5;
        expect_word[target][16*a +: 8]     = 8'(saturate(part8(word, 2 * a) - e_i));
        expect_word[target][16*a + 8 +: 8] = 8'(saturate(part8(word, 2 * a + 1) - e_q));
      end
      cancelled++;
    end

    // Job
    writes   = 0;
    captures = 0;
    load_state(start);
    job_cancel = 1'b1;
    job_first  = 1'b0;
    job_base   = 10'(base);
    job_limit  = 10'(limit);
    job_phase  = 8'(phase);
    job_sf_sel = 3'(sf_sel);
    job_delay  = 7'(delay);
    job_tap    = tap;
    job_head   = 1'b1;
    job_tail   = 1'b1;
    start_job();
    drain();

    if (writes != cancelled) begin
      $error("lane: %0d chips written back, expected %0d", writes, cancelled);
      errors++;
    end
    for (int i = 0; i < CHIPS; i++) begin
      if (memory[i] !== expect_word[i]) begin
        $error("lane: residual chip %0d is %h, expected %h (was %h)", i, memory[i], expect_word[i], earlier[i]);
        errors++;
        break;
      end
    end
    if (captures != (START <= 256 && START + LENGTH > 256)) begin
      $error("lane: %0d captures in a cancel job", captures);
      errors++;
    end
  endtask

  // ================================================================
  // Clear during a cancel job
  // ================================================================
  // The core clear empties the write pipeline at its first edge, and the
  // lane writes nothing back until it is started again.
  logic quiet_after;

  always @(posedge clk) begin
    automatic logic cleared = clear;
    #(PERIOD / 4);
    if ((cleared || quiet_after) && (valid_2 || valid_3 || wr_valid || part_valid || edge_valid)) begin
      $error("lane: write or part valid after a clear edge at %0t", $time);
      errors++;
    end
  end

  task automatic clear_check(input int clear_cycles);
    load_state({$urandom, $urandom});
    job_cancel = 1'b1;
    job_base   = '0;
    job_limit  = 10'd512;
    job_head   = 1'b1;
    job_tail   = 1'b1;
    writes     = 0;
    start_job();
    repeat (12) @(negedge clk);
    if (writes == 0) begin
      $error("lane: the cancel job wrote nothing back");
      errors++;
    end
    clear = 1'b1;
    repeat (clear_cycles) @(negedge clk);
    clear       = 1'b0;
    quiet_after = 1'b1;
    repeat (DRAIN) @(negedge clk);
    quiet_after = 1'b0;
  endtask

  // ================================================================
  // Core reset during a despread job
  // ================================================================
  // A lane in reset is idle and offers no access or part from the
  // moment the reset is asserted. It is sampled every quarter period,
  // so the time between the assertion and the next edge is covered.
  initial begin
    #(PERIOD / 8);
    forever begin
      if (!rst_n && (idle !== 1'b1 || rd_valid !== 1'b0 || valid_2 !== 1'b0 || valid_3 !== 1'b0
                     || wr_valid !== 1'b0 || part_valid !== 1'b0 || edge_valid !== 1'b0 || capture !== 1'b0)) begin
        $error("lane: idle %b rd_valid %b valid_2 %b valid_3 %b wr_valid %b parts %b %b in reset at %0t",
               idle, rd_valid, valid_2, valid_3, wr_valid, part_valid, edge_valid, $time);
        errors++;
      end
      #(PERIOD / 4);
    end
  end

  // The core clear is high through the reset and two edges after it,
  // as the block drives it.
  task automatic reset_check();
    load_state({$urandom, $urandom});
    job_cancel = 1'b0;
    job_first  = 1'b0;
    job_base   = '0;
    job_limit  = 10'd512;
    job_head   = 1'b1;
    job_tail   = 1'b1;
    start_job();
    repeat (12) @(negedge clk);
    if (idle) begin
      $error("lane: the despread job is not running");
      errors++;
    end

    @(posedge clk);
    #(PERIOD / 4);
    rst_n = 1'b0;
    clear = 1'b1;
    repeat (2) @(posedge clk);
    #(PERIOD / 4) rst_n = 1'b1;
    repeat (2) @(negedge clk);
    clear = 1'b0;

    repeat (DRAIN) @(negedge clk);
    if (!idle) begin
      $error("lane: not idle %0d cycles after a reset", DRAIN);
      errors++;
    end
  endtask

  // ================================================================
  // Core reset with the clock stopped
  // ================================================================
  // The reset is asserted asynchronously, so it can come while the
  // clock is stopped, as at power-up. Every stage of the running job
  // must read as idle from the assertion on, with no edge to help.
  task automatic stopped_reset_check();
    load_state({$urandom, $urandom});
    job_cancel = 1'b0;
    job_first  = 1'b0;
    job_base   = '0;
    job_limit  = 10'd512;
    job_head   = 1'b1;
    job_tail   = 1'b1;
    start_job();
    repeat (12) @(negedge clk);
    if (idle) begin
      $error("lane: the despread job is not running");
      errors++;
    end

    clock_on = 1'b0;
    #(PERIOD / 4);
    rst_n = 1'b0;
    clear = 1'b1;
    #(4 * PERIOD);
    if (idle !== 1'b1) begin
      $error("lane: idle %b after four periods of reset with the clock stopped", idle);
      errors++;
    end

    clock_on = 1'b1;
    repeat (2) @(posedge clk);
    #(PERIOD / 4) rst_n = 1'b1;
    repeat (2) @(negedge clk);
    clear       = 1'b0;
    quiet_after = 1'b1;
    repeat (DRAIN) @(negedge clk);
    quiet_after = 1'b0;
    if (!idle) begin
      $error("lane: not idle %0d cycles after a reset with the clock stopped", DRAIN);
      errors++;
    end
  endtask

  // ================================================================
  // Sequence
  // ================================================================
  initial begin
    errors      = 0;
    writes      = 0;
    quiet_after = 1'b0;
    rst_n       = 1'b0;
    clear       = 1'b1;
    state_load  = 1'b0;
    state_next  = '0;
    job_start   = 1'b0;
    job_cancel  = 1'b0;
    job_first   = 1'b0;
    job_head    = 1'b0;
    job_tail    = 1'b0;
    job_base    = '0;
    job_limit   = 10'd512;
    job_delay   = '0;
    job_phase   = '0;
    job_sf_sel  = '0;
    window_slot = 2'd1;
    job_tap     = '0;
    job_products = '0;
    dec_data    = '0;
    dec_control = '0;
    for (int i = 0; i < CHIPS; i++) memory[i] = $urandom;
    repeat (4) @(posedge clk);
    #(PERIOD / 4) rst_n = 1'b1;
    repeat (2) @(negedge clk);
    clear = 1'b0;

    // Despread at several offsets and spreading factors, first windows
    // with a DPCCH boundary in the range or before it
    despread_check(0, 0, 1'b0);
    despread_check(7, 0, 1'b0);
    despread_check(61, 1, 1'b1);
    despread_check(200, 3, 1'b1);
    despread_check(130, 5, 1'b0);
    despread_check(255, 2, 1'b0);

    // SF 8 boundaries on the range's first and last chips, the most
    // parts a range holds
    despread_check((START + 1) % 256, 0, 1'b0);

    // Samples and taps of -128 on every part: a chip of both antennas
    // then weighs 65,536 wherever the code gives sI = sQ
    for (int i = 0; i < CHIPS; i++) memory[i] = 32'h80808080;
    force_tap = 1'b1;
    despread_check(0, 0, 1'b0);
    despread_check(5, 5, 1'b0);
    force_tap = 1'b0;
    for (int i = 0; i < CHIPS; i++) memory[i] = $urandom;

    // Cancel: a range from the window before, from chip 0, and a first
    // window that stops 256 chips in
    cancel_check(77, 0, 77 - 256, 512);
    cancel_check(0, 2, 0, 512);
    cancel_check(90, 1, 90, 256);
    cancel_check(33, 4, 33 - 256, 512);
    for (int i = 0; i < 12; i++) begin
      automatic int phase = $urandom_range(1, 255);
      cancel_check(phase, $urandom_range(0, 5), phase - 256, 512);
    end

    // A clear of six edges, then one of a single edge
    clear_check(6);
    clear_check(1);

    // A core reset a quarter period after an edge, then one with the
    // clock stopped, after which the lane despreads as before
    reset_check();
    stopped_reset_check();
    despread_check(61, 1, 1'b1);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
