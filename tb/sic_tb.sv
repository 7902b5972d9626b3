// ------------------------------------------------------------------
// sic_tb.sv   Self-checking top-level testbench of sic
// ------------------------------------------------------------------
`timescale 1ns/1ps

module sic_tb;

  // ================================================================
  // Constants
  // ================================================================
  localparam int          DEPTH        = 65536;
  localparam logic [35:0] END_WORD     = 36'hf_ffff_ffff;
  localparam logic [31:0] END_STATUS   = 32'hffff_ffff;
  localparam logic [31:0] IDCODE       = 32'h151c_0001;
  localparam logic [3:0]  IR_CAPTURE   = 4'b0001;
  localparam logic [3:0]  IR_IDCODE    = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTL = 4'b0010;
  localparam logic [3:0]  IR_MBIST_STS = 4'b0011;
  localparam logic [3:0]  IR_BYPASS    = 4'b1111;
  localparam int          MAX_ERRORS   = 20;
  localparam int          TAIL_CYCLES  = 12000;
  localparam int          IDLE_CYCLES  = 60000;
  localparam int          HOLD_CYCLES  = 26000;
  localparam int          FAULT_HOLD   = 12000;
  localparam int          FULL_CYCLES  = 2000;
  localparam int          WINDOW_LIMIT = 17733;
  localparam real         TCK_PERIOD   = 40.0;
  localparam real         SAMPLE_NS    = 0.1;

  // ready and input pacing modes
  localparam int LOW = 0, HIGH = 1, RANDOM = 2;

  // ================================================================
  // Design under test
  // ================================================================
  logic        clk_core, rst_core_n, clk_fe, rst_fe_n;
  logic        in_valid, in_tag, in_first, in_last;
  logic [31:0] in_data;
  wire         in_ready;
  logic        sym_ready;
  wire         sym_valid, sym_tag, sym_first, sym_last;
  wire  [31:0] sym_data;
  logic        res_ready;
  wire         res_valid, res_first, res_last;
  wire  [31:0] res_data;
  logic        tck, tms, tdi, trst_n;
  wire         tdo;
  logic        scan_en, test_mode;
  logic [9:0]  scan_in;
  wire  [9:0]  scan_out;

  sic dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_fe     (clk_fe),
    .rst_fe_n   (rst_fe_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .in_tag     (in_tag),
    .in_first   (in_first),
    .in_last    (in_last),
    .sym_valid  (sym_valid),
    .sym_ready  (sym_ready),
    .sym_data   (sym_data),
    .sym_tag    (sym_tag),
    .sym_first  (sym_first),
    .sym_last   (sym_last),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .res_first  (res_first),
    .res_last   (res_last),
    .tck        (tck),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .trst_n     (trst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ================================================================
  // Run settings and reporting
  // ================================================================
  string       test_name;
  string       case_name;
  string       case_root;
  int unsigned seed;
  real         core_period;
  real         fe_period;
  int          errors;
  bit          two_phase;
  real         deadline_ns;

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL test=%s at %0.3f ns: %s", test_name, $realtime, text);
    if (errors >= MAX_ERRORS)
      $fatal(1, "BENCH FAIL test=%s: stopped after %0d errors", test_name, errors);
  endfunction

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] x;
    x = (state == 32'd0) ? 32'h1234_5679 : state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic string word_text(input logic first, input logic last, input logic [31:0] data);
    return $sformatf("first=%b last=%b data=%08h", first, last, data);
  endfunction

  // ================================================================
  // Clocks
  // ================================================================
  // Stream signals are judged SAMPLE_NS before each rising edge, so
  // zero-delay netlists that update in the active region do not race.
  event core_pre, fe_pre, tck_pre;
  longint core_cycles;

  initial begin
    core_period = 7.5;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 7.5;
    clk_core = 1'b0;
    #(1.7);
    forever begin
      -> core_pre;
      #(SAMPLE_NS) clk_core = 1'b1;
      #(core_period / 2.0) clk_core = 1'b0;
      #(core_period / 2.0 - SAMPLE_NS);
    end
  end

  // The throughput runs may raise clk_fe, so that the input outpaces a
  // short window whatever the bank port contention.
  initial begin
    if (!$value$plusargs("fe_period_ns=%f", fe_period)) fe_period = 16.276;
    clk_fe = 1'b0;
    #(5.3);
    forever begin
      -> fe_pre;
      #(SAMPLE_NS) clk_fe = 1'b1;
      #(fe_period / 2.0) clk_fe = 1'b0;
      #(fe_period / 2.0 - SAMPLE_NS);
    end
  end

  initial begin
    tck = 1'b0;
    #(13.9);
    forever begin
      -> tck_pre;
      #(SAMPLE_NS) tck = 1'b1;
      #(TCK_PERIOD / 2.0) tck = 1'b0;
      #(TCK_PERIOD / 2.0 - SAMPLE_NS);
    end
  end

  // ================================================================
  // Case files
  // ================================================================
  logic [35:0] in_words  [DEPTH];
  logic [35:0] sym_words [DEPTH];
  logic [31:0] st_words  [DEPTH];
  logic [35:0] res_words [DEPTH];
  int          in_base  [2], in_count  [2];
  int          sym_base [2], sym_count [2];
  int          st_base  [2], st_count  [2];
  int          res_base [2], res_count [2];
  int          last_phase;

  // Phase b is loaded behind the end line of phase a.
  task automatic load_phase(input string dir, input int phase);
    int    base;
    string file;

    base = (phase == 0) ? 0 : in_base[0] + in_count[0] + 1;
    file = {dir, "/input.hex"};
    $readmemh(file, in_words, base);
    in_base[phase]  = base;
    in_count[phase] = -1;
    for (int i = base; i < DEPTH; i++) begin
      if (in_words[i] === END_WORD) begin
        in_count[phase] = i - base;
        break;
      end
      if ($isunknown(in_words[i]) || in_words[i][35]) begin
        fail($sformatf("%s line %0d: unreadable word %h", file, i - base, in_words[i]));
        break;
      end
    end

    base = (phase == 0) ? 0 : sym_base[0] + sym_count[0] + 1;
    file = {dir, "/sym.hex"};
    $readmemh(file, sym_words, base);
    sym_base[phase]  = base;
    sym_count[phase] = -1;
    for (int i = base; i < DEPTH; i++) begin
      if (sym_words[i] === END_WORD) begin
        sym_count[phase] = i - base;
        break;
      end
      if ($isunknown(sym_words[i]) || sym_words[i][35:34] != 2'b00) begin
        fail($sformatf("%s line %0d: unreadable word %h", file, i - base, sym_words[i]));
        break;
      end
    end

    base = (phase == 0) ? 0 : st_base[0] + st_count[0] + 1;
    file = {dir, "/status.hex"};
    $readmemh(file, st_words, base);
    st_base[phase]  = base;
    st_count[phase] = -1;
    for (int i = base; i < DEPTH; i++) begin
      if (st_words[i] === END_STATUS) begin
        st_count[phase] = i - base;
        break;
      end
      if ($isunknown(st_words[i])) begin
        fail($sformatf("%s line %0d: unreadable word %h", file, i - base, st_words[i]));
        break;
      end
    end

    base = (phase == 0) ? 0 : res_base[0] + res_count[0] + 1;
    file = {dir, "/res.hex"};
    $readmemh(file, res_words, base);
    res_base[phase]  = base;
    res_count[phase] = -1;
    for (int i = base; i < DEPTH; i++) begin
      if (res_words[i] === END_WORD) begin
        res_count[phase] = i - base;
        break;
      end
      if ($isunknown(res_words[i]) || res_words[i][35:34] != 2'b00) begin
        fail($sformatf("%s line %0d: unreadable word %h", file, i - base, res_words[i]));
        break;
      end
    end

    if (in_count[phase] < 0 || sym_count[phase] < 0 || st_count[phase] < 0 || res_count[phase] < 0)
      $fatal(1, "BENCH FAIL test=%s: case folder %s is missing, or a file in it has no end line",
             test_name, dir);
    $display("case %s: %0d input words, %0d symbol words, %0d status packets, %0d residual words",
             dir, in_count[phase], sym_count[phase], st_count[phase], res_count[phase]);
  endtask

  task automatic load_case(input string name, input bit phases);
    for (int i = 0; i < DEPTH; i++) begin
      in_words[i]  = '0;
      sym_words[i] = '0;
      st_words[i]  = '0;
      res_words[i] = '0;
    end
    two_phase  = phases;
    last_phase = phases ? 1 : 0;
    if (phases) begin
      load_phase({case_root, "/", name, "/a"}, 0);
      load_phase({case_root, "/", name, "/b"}, 1);
    end else begin
      load_phase({case_root, "/", name}, 0);
      in_count[1]  = 0;
      sym_count[1] = 0;
      st_count[1]  = 0;
      res_count[1] = 0;
    end
    if (st_count[0] < 1 || st_words[st_base[0]] !== 32'h0000_0001)
      fail($sformatf("case %s: the first status packet is not the power-up code 1", name));
  endtask

  // Only the power-up status packet is due when no case is loaded.
  task automatic load_nothing();
    two_phase   = 1'b0;
    last_phase  = 0;
    in_base     = '{0, 0};
    in_count    = '{0, 0};
    sym_base    = '{0, 0};
    sym_count   = '{0, 0};
    res_base    = '{0, 0};
    res_count   = '{0, 0};
    st_base     = '{0, 0};
    st_count    = '{1, 0};
    st_words[0] = 32'h0000_0001;
    st_words[1] = END_STATUS;
  endtask

  // ================================================================
  // Input driver
  // ================================================================
  int          in_phase, in_index, in_gap, in_mode;
  bit          in_active, fe_took;
  logic [31:0] in_random;
  int          core_reset_strobes;
  bit          mon_on, bist_quiet, traffic_on, hold_on;
  longint      last_progress;

  always @(fe_pre) begin
    if (mon_on) begin
      if ($isunknown(in_ready))
        fail("in_ready is X");
      else if (in_ready) begin
        if (!rst_fe_n)
          fail("in_ready is high during the front-end reset");
        else if (!rst_core_n && core_reset_strobes >= 1)
          fail("in_ready is high during the core reset");
        else if (bist_quiet)
          fail("in_ready is high while the BIST select is 1");
      end
    end
    core_reset_strobes = rst_core_n ? 0 : core_reset_strobes + 1;
    fe_took = in_valid && in_ready === 1'b1 && rst_fe_n;
    if (fe_took) last_progress = core_cycles;
  end

  always @(posedge clk_fe) begin
    logic [35:0] word;

    if (fe_took) in_index++;
    if (!in_active) begin
      in_valid <= 1'b0;
    end else if (!in_valid || fe_took) begin
      if (in_index >= in_count[in_phase]) begin
        in_valid <= 1'b0;
      end else if (in_gap > 0) begin
        in_gap--;
        in_valid <= 1'b0;
      end else begin
        word = in_words[in_base[in_phase] + in_index];
        in_valid <= 1'b1;
        in_tag   <= word[34];
        in_first <= word[33];
        in_last  <= word[32];
        in_data  <= word[31:0];
        if (in_mode == RANDOM) begin
          in_random = next_random(in_random);
          if (in_random[31:24] == 8'd0)
            in_gap = 20 + int'(in_random[7:0]);
          else if (in_random[31:30] == 2'd0)
            in_gap = 1 + int'(in_random[1:0]);
          else
            in_gap = 0;
        end
      end
    end
  end

  function automatic bit input_done();
    return in_phase == last_phase && in_index >= in_count[last_phase];
  endfunction

  // ================================================================
  // Output readies
  // ================================================================
  int          sym_mode, res_mode;
  logic [31:0] sym_random, res_random;
  logic [31:0] sym_low, res_low;

  // Returns {ready, low cycles left, generator state}.
  function automatic logic [64:0] next_ready(input int mode, input logic [31:0] state, input logic [31:0] low);
    logic [31:0] x;

    x = state;
    if (mode != RANDOM)
      return {mode == HIGH, 32'd0, x};
    if (low != 0)
      return {1'b0, low - 32'd1, x};
    x = next_random(x);
    if (x[31:26] == 6'd0)
      return {1'b0, 23'd0, x[8:0], x};
    if (x[25:24] == 2'd0 && x[1:0] != 2'd0)
      return {1'b0, 30'd0, x[1:0] - 2'd1, x};
    return {1'b1, 32'd0, x};
  endfunction

  always @(posedge clk_core) begin
    logic [64:0] step;

    core_cycles++;
    step = next_ready(sym_mode, sym_random, sym_low);
    {sym_ready, sym_low, sym_random} <= step;
    step = next_ready(res_mode, res_random, res_low);
    {res_ready, res_low, res_random} <= step;

    if (traffic_on && !hold_on && core_cycles - last_progress > longint'(IDLE_CYCLES)) begin
      show_progress();
      $fatal(1, "BENCH FAIL test=%s: watchdog, nothing moved for %0d core cycles", test_name, IDLE_CYCLES);
    end
    if ($realtime > deadline_ns) begin
      show_progress();
      $fatal(1, "BENCH FAIL test=%s: watchdog, run exceeded %0.0f ns", test_name, deadline_ns);
    end
  end

  // ================================================================
  // Output checkers
  // ================================================================
  int          out_phase, sym_index, st_index, res_index;
  int          await_code;
  bit          sym_open, sym_packet_tag;
  int          sym_pos, sym_len, res_chip;
  bit          sym_wait, res_wait;
  logic [34:0] sym_held;
  logic [33:0] res_held;

  // workload figures
  bit          figures_on;
  int          windows_seen;
  int          current_window;
  longint      window_cycle [64];
  real         window_ns    [64];

  function automatic string phase_text();
    if (!two_phase) return "";
    return (out_phase == 0) ? " phase=a" : " phase=b";
  endfunction

  function automatic void restart_streams();
    sym_index = 0;
    st_index  = 0;
    res_index = 0;
    sym_open  = 1'b0;
    sym_pos   = 0;
    res_chip  = 0;
    sym_wait  = 1'b0;
    res_wait  = 1'b0;
  endfunction

  function automatic void take_sym(input logic tag, input logic first, input logic last, input logic [31:0] data);
    logic [35:0] expected;
    logic [31:0] status;

    // A front-end reset cuts phase a at the core's own pace, so phase b
    // opens with the status packet that reports it.
    if (await_code != 0 && tag && first && data[3:0] == 4'(await_code)) begin
      out_phase  = 1;
      await_code = 0;
      restart_streams();
    end

    // packet framing
    if (first) begin
      if (sym_open)
        fail($sformatf("stream=sym%s: sym_first inside a packet, at word %0d of %0d", phase_text(), sym_pos, sym_len));
      sym_open       = 1'b1;
      sym_pos        = 0;
      sym_packet_tag = tag;
      sym_len        = tag ? 1 : 2 + (int'(data[22:16]) + 3) / 4;
      if (!tag && (data[22:16] > 7'd64 || data[25:24] > 2'd2))
        fail($sformatf("stream=sym%s: header %08h has nd or nc out of range", phase_text(), data));
    end else if (!sym_open) begin
      fail($sformatf("stream=sym%s: word %s without sym_first outside a packet", phase_text(), word_text(first, last, data)));
      sym_open       = 1'b1;
      sym_pos        = 1;
      sym_packet_tag = tag;
      sym_len        = 0;
    end else if (tag != sym_packet_tag) begin
      fail($sformatf("stream=sym%s: sym_tag changed inside a packet", phase_text()));
    end
    if (sym_len > 0 && last != (sym_pos == sym_len - 1))
      fail($sformatf("stream=sym%s: sym_last=%b on word %0d of a %0d-word packet", phase_text(), last, sym_pos, sym_len));
    sym_pos++;
    if (last) sym_open = 1'b0;

    // contents
    if (tag) begin
      if (!first || !last)
        fail($sformatf("stream=status%s word=%0d: status packet is not one word (first=%b last=%b)",
                       phase_text(), st_index, first, last));
      if (st_index >= st_count[out_phase]) begin
        fail($sformatf("stream=status%s word=%0d: extra status packet %08h (code %0d), %0d expected",
                       phase_text(), st_index, data, data[3:0], st_count[out_phase]));
      end else begin
        status = st_words[st_base[out_phase] + st_index];
        if (status !== data)
          fail($sformatf("stream=status%s word=%0d: expected %08h (code %0d), seen %08h (code %0d)",
                         phase_text(), st_index, status, status[3:0], data, data[3:0]));
      end
      st_index++;
    end else begin
      if (sym_index >= sym_count[out_phase]) begin
        fail($sformatf("stream=sym%s word=%0d: extra word %s, %0d expected",
                       phase_text(), sym_index, word_text(first, last, data), sym_count[out_phase]));
      end else begin
        expected = sym_words[sym_base[out_phase] + sym_index];
        if (expected[33:0] !== {first, last, data})
          fail($sformatf("stream=sym%s word=%0d: expected %s, seen %s", phase_text(), sym_index,
                         word_text(expected[33], expected[32], expected[31:0]), word_text(first, last, data)));
      end
      sym_index++;

      // start of each window's soft symbols
      if (figures_on && first && (windows_seen == 0 || int'(data[15:8]) != current_window)) begin
        current_window = int'(data[15:8]);
        if (windows_seen < 64) begin
          window_cycle[windows_seen] = core_cycles;
          window_ns[windows_seen]    = $realtime;
        end
        windows_seen++;
      end
    end
  endfunction

  function automatic void take_res(input logic first, input logic last, input logic [31:0] data);
    logic [35:0] expected;

    if (first != (res_chip == 0) || last != (res_chip == 511))
      fail($sformatf("stream=res%s word=%0d: chip %0d of a window has res_first=%b res_last=%b",
                     phase_text(), res_index, res_chip, first, last));
    res_chip = first ? 1 : res_chip + 1;
    if (last || res_chip == 512) res_chip = 0;

    if (res_index >= res_count[out_phase]) begin
      fail($sformatf("stream=res%s word=%0d: extra word %s, %0d expected",
                     phase_text(), res_index, word_text(first, last, data), res_count[out_phase]));
    end else begin
      expected = res_words[res_base[out_phase] + res_index];
      if (expected[33:0] !== {first, last, data})
        fail($sformatf("stream=res%s word=%0d: expected %s, seen %s", phase_text(), res_index,
                       word_text(expected[33], expected[32], expected[31:0]), word_text(first, last, data)));
    end
    res_index++;
  endfunction

  always @(core_pre) begin
    if (mon_on) begin
      if ($isunknown({sym_valid, sym_tag, sym_first, sym_last, sym_data}))
        fail($sformatf("X on the symbol stream: valid=%b tag=%b first=%b last=%b data=%h",
                       sym_valid, sym_tag, sym_first, sym_last, sym_data));
      if ($isunknown({res_valid, res_first, res_last, res_data}))
        fail($sformatf("X on the residual stream: valid=%b first=%b last=%b data=%h",
                       res_valid, res_first, res_last, res_data));
      if (!rst_core_n && (sym_valid !== 1'b0 || res_valid !== 1'b0))
        fail($sformatf("stream word offered during the core reset (sym_valid=%b res_valid=%b)", sym_valid, res_valid));
      if (bist_quiet && (sym_valid !== 1'b0 || res_valid !== 1'b0))
        fail($sformatf("stream word offered while the BIST select is 1 (sym_valid=%b res_valid=%b)", sym_valid, res_valid));

      // valid held until taken
      if (rst_core_n && await_code == 0) begin
        if (sym_wait && (sym_valid !== 1'b1 || {sym_tag, sym_first, sym_last, sym_data} !== sym_held))
          fail($sformatf("stream=sym%s word=%0d: word withdrawn or changed before it was taken (was tag=%b %s, now valid=%b tag=%b %s)",
                         phase_text(), sym_held[34] ? st_index : sym_index, sym_held[34],
                         word_text(sym_held[33], sym_held[32], sym_held[31:0]),
                         sym_valid, sym_tag, word_text(sym_first, sym_last, sym_data)));
        if (res_wait && (res_valid !== 1'b1 || {res_first, res_last, res_data} !== res_held))
          fail($sformatf("stream=res%s word=%0d: word withdrawn or changed before it was taken (was %s, now valid=%b %s)",
                         phase_text(), res_index, word_text(res_held[33], res_held[32], res_held[31:0]),
                         res_valid, word_text(res_first, res_last, res_data)));
      end

      if (rst_core_n) begin
        if (sym_valid === 1'b1 && sym_ready) begin
          take_sym(sym_tag, sym_first, sym_last, sym_data);
          last_progress = core_cycles;
        end
        if (res_valid === 1'b1 && res_ready) begin
          take_res(res_first, res_last, res_data);
          last_progress = core_cycles;
        end
      end
      sym_wait = rst_core_n && sym_valid === 1'b1 && !sym_ready;
      res_wait = rst_core_n && res_valid === 1'b1 && !res_ready;
      sym_held = {sym_tag, sym_first, sym_last, sym_data};
      res_held = {res_first, res_last, res_data};
    end
  end

  function automatic bit outputs_done();
    return out_phase == last_phase && await_code == 0
        && sym_index >= sym_count[last_phase] && st_index >= st_count[last_phase]
        && res_index >= res_count[last_phase];
  endfunction

  task automatic show_progress();
    $display("progress test=%s: output phase %0d, input %0d of %0d (phase %0d), sym %0d of %0d, status %0d of %0d, res %0d of %0d",
             test_name, out_phase, in_index, in_count[in_phase], in_phase, sym_index, sym_count[out_phase],
             st_index, st_count[out_phase], res_index, res_count[out_phase]);
  endtask

  // ================================================================
  // Test access port
  // ================================================================
  typedef enum logic [3:0] {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state;

  function automatic tap_state_t tap_next(input tap_state_t state, input logic mode);
    case (state)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return mode ? UPDATE_IR : SHIFT_IR;
      default:          return mode ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  always @(posedge tck or negedge trst_n)
    if (!trst_n) tap_state <= TEST_LOGIC_RESET;
    else         tap_state <= tap_next(tap_state, tms);

  always @(tck_pre)
    if (mon_on && trst_n) begin
      if ($isunknown(tdo))
        fail("tdo is X");
      else if (tap_state != SHIFT_DR && tap_state != SHIFT_IR && tdo !== 1'b0)
        fail($sformatf("tdo is 1 outside the shift states (state %s)", tap_state.name()));
    end

  always @(tdo)
    if (mon_on && trst_n === 1'b1 && tck === 1'b1)
      fail("tdo changed while tck was high");

  // One tck cycle: drive after the falling edge, sample before the rising one.
  task automatic tap_step(input logic mode, input logic data, output logic seen);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(tck_pre);
    seen = tdo;
    @(posedge tck);
    #(1.0);
  endtask

  // From Test-Logic-Reset or Run-Test/Idle back to Run-Test/Idle. A
  // pause_at above 0 parks the scan in Pause after that many bits, and
  // end_paused leaves through Pause and Exit2 instead of Exit1.
  task automatic tap_scan(input bit ir, input int bits, input logic [63:0] data, output logic [63:0] seen,
                          input int pause_at = 0, input bit end_paused = 1'b0);
    logic bit_seen;
    bit   leave;

    seen = '0;
    tap_step(1'b0, 1'b0, bit_seen);
    tap_step(1'b1, 1'b0, bit_seen);
    if (ir) tap_step(1'b1, 1'b0, bit_seen);
    tap_step(1'b0, 1'b0, bit_seen);
    tap_step(1'b0, 1'b0, bit_seen);
    for (int i = 0; i < bits; i++) begin
      leave = (i == bits - 1) || (i == pause_at - 1);
      tap_step(leave, data[i], bit_seen);
      seen[i] = bit_seen;
      if (leave && (i < bits - 1 || end_paused)) begin
        tap_step(1'b0, 1'b0, bit_seen);
        repeat (3) tap_step(1'b0, 1'b1, bit_seen);
        tap_step(1'b1, 1'b0, bit_seen);
        if (i < bits - 1) tap_step(1'b0, 1'b0, bit_seen);
      end
    end
    tap_step(1'b1, 1'b0, bit_seen);
    tap_step(1'b0, 1'b0, bit_seen);
    if (tap_state != RUN_TEST_IDLE)
      fail($sformatf("tap: bench state model lost its way (%s)", tap_state.name()));
  endtask

  task automatic tap_instruction(input logic [3:0] code, input string label);
    logic [63:0] seen;

    tap_scan(1'b1, 4, {60'd0, code}, seen);
    if (seen[3:0] !== IR_CAPTURE)
      fail($sformatf("tap %s: IR captured %b, expected %b", label, seen[3:0], IR_CAPTURE));
  endtask

  task automatic tap_data(input int bits, input logic [63:0] data, output logic [63:0] seen);
    tap_scan(1'b0, bits, data, seen);
  endtask

  task automatic tap_check_idcode(input string label);
    logic [63:0] seen;

    tap_data(40, {56'd0, 8'h5a}, seen);
    if (seen[31:0] !== IDCODE)
      fail($sformatf("tap %s: IDCODE expected %08h, seen %08h", label, IDCODE, seen[31:0]));
    if (seen[39:32] !== 8'h5a)
      fail($sformatf("tap %s: IDCODE register is not 32 bits long (bits 32-39 %02h, expected 5a)", label, seen[39:32]));
  endtask

  task automatic tap_check_bypass(input string label);
    logic [63:0] seen;
    logic [15:0] pattern;

    pattern = 16'hc5a3;
    tap_data(16, {48'd0, pattern}, seen);
    if (seen[15:0] !== {pattern[14:0], 1'b0})
      fail($sformatf("tap %s: BYPASS shifted out %04h for %04h, expected %04h",
                     label, seen[15:0], pattern, {pattern[14:0], 1'b0}));
  endtask

  task automatic tap_reset_by_tms();
    logic seen;

    repeat (5) tap_step(1'b1, 1'b0, seen);
    if (tap_state != TEST_LOGIC_RESET)
      fail("tap: bench state model is not in Test-Logic-Reset after five tms=1 clocks");
  endtask

  // The TAP's reset is released through a synchronizer, so it stays in
  // Test-Logic-Reset for two tck edges: hold tms high across them.
  task automatic pulse_trst();
    logic seen;

    @(negedge tck);
    tms = 1'b1;
    #(7.3) trst_n = 1'b0;
    #(63.0) trst_n = 1'b1;
    repeat (2) tap_step(1'b1, 1'b0, seen);
  endtask

  // MBIST_CTRL: {start, select}, captures {0, select}
  task automatic mbist_control(input logic start, input logic select, input logic expect_select, input string label);
    logic [63:0] seen;

    tap_instruction(IR_MBIST_CTL, label);
    tap_data(2, {62'd0, start, select}, seen);
    if (seen[1:0] !== {1'b0, expect_select})
      fail($sformatf("tap %s: MBIST_CTRL captured %b, expected %b", label, seen[1:0], {1'b0, expect_select}));
  endtask

  task automatic mbist_status(output logic [15:0] status);
    logic [63:0] seen;

    tap_data(16, 64'd0, seen);
    status = seen[15:0];
    if ($isunknown(status)) fail($sformatf("tap: MBIST_STATUS has X bits (%b)", status));
  endtask

  // ================================================================
  // Sequences
  // ================================================================
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_status(input int count);
    while (st_index < count || out_phase != 0) @(posedge clk_core);
  endtask

  // Resets start together; the front end is released first, and the
  // first input word is offered at the next clk_fe edge.
  task automatic power_up(input bit start_input);
    #(197.0) trst_n = 1'b1;
    #(53.0) mon_on = 1'b1;
    @(fe_pre);
    rst_fe_n  = 1'b1;
    in_active = start_input;
    #(41.3) rst_core_n = 1'b1;
  endtask

  task automatic finish_traffic();
    while (!(input_done() && outputs_done())) @(posedge clk_core);
    wait_cycles(TAIL_CYCLES);
  endtask

  task automatic set_deadline(input int extra_cycles);
    int windows;

    windows     = (in_count[0] + in_count[1]) / 512 + 2;
    deadline_ns = $realtime + core_period * (200000.0 + 30000.0 * windows + extra_cycles);
  endtask

  task automatic run_case(input bit fast);
    in_mode  = fast ? HIGH : RANDOM;
    sym_mode = fast ? HIGH : RANDOM;
    res_mode = fast ? HIGH : RANDOM;
    set_deadline(0);
    traffic_on = 1'b1;
    power_up(1'b1);
    finish_traffic();
  endtask

  task automatic report_figures();
    longint most;
    int     steady;

    if (windows_seen < 3) begin
      fail($sformatf("workload: %0d windows of soft symbols seen, at least 3 are needed for the window period",
                     windows_seen));
      return;
    end
    most = 0;
    for (int w = 2; w < windows_seen && w < 64; w++)
      if (window_cycle[w] - window_cycle[w - 1] > most) most = window_cycle[w] - window_cycle[w - 1];
    steady = (windows_seen / 2 > 2) ? windows_seen / 2 : 2;
    if (steady > 63) steady = 63;
    $display("FIGURE window_cycles %0d", most);
    $display("FIGURE lanes 8");
    $display("FIGURE busy_start_ns %0d", longint'(window_ns[steady - 1]));
    $display("FIGURE busy_end_ns %0d", longint'(window_ns[steady]));
  endtask

  // Every window after the first must be processed within the time a
  // window lasts at the chip rate.
  task automatic report_throughput();
    longint period;
    longint most;

    if (windows_seen < 3) begin
      fail($sformatf("%0d windows of soft symbols seen, at least 3 are needed for the window period", windows_seen));
      return;
    end
    most = 0;
    for (int w = 2; w < windows_seen && w < 64; w++) begin
      period = window_cycle[w] - window_cycle[w - 1];
      $display("throughput test=%s: window %0d after %0d core cycles", test_name, w, period);
      if (period > longint'(WINDOW_LIMIT))
        fail($sformatf("window %0d took %0d core cycles, more than the %0d of one window at the chip rate",
                       w, period, WINDOW_LIMIT));
      if (period > most) most = period;
    end
    $display("FIGURE %s_cycles %0d", test_name, most);
  endtask

  task automatic run_backpressure();
    in_mode  = HIGH;
    sym_mode = HIGH;
    res_mode = HIGH;
    set_deadline(4 * HOLD_CYCLES);
    traffic_on = 1'b1;
    power_up(1'b1);

    // both streams stopped inside the first window's soft symbols
    while (sym_index < 30) @(posedge clk_core);
    hold_on  = 1'b1;
    sym_mode = LOW;
    res_mode = LOW;
    wait_cycles(HOLD_CYCLES);
    @(core_pre);
    if (sym_valid !== 1'b1 || res_valid !== 1'b1)
      fail($sformatf("backpressure: after %0d cycles with both readies low sym_valid=%b res_valid=%b, so a stream was not held",
                     HOLD_CYCLES, sym_valid, res_valid));
    sym_mode = RANDOM;
    res_mode = RANDOM;
    last_progress = core_cycles;
    hold_on = 1'b0;
    wait_cycles(4000);

    // one stream at a time
    hold_on  = 1'b1;
    sym_mode = LOW;
    wait_cycles(HOLD_CYCLES);
    sym_mode = RANDOM;
    res_mode = LOW;
    wait_cycles(HOLD_CYCLES);
    res_mode = RANDOM;
    last_progress = core_cycles;
    hold_on = 1'b0;
    finish_traffic();
  endtask

  // res_ready is held low from the first status packet of code 5, and the
  // input must stall for FULL_CYCLES inside the hold. The window before the
  // fault is then still unsent, and abandoned windows must give up their
  // slots to the windows after the resynchronization.
  task automatic run_framing();
    int     fault;
    longint stalled;
    longint longest;

    in_mode  = RANDOM;
    sym_mode = RANDOM;
    res_mode = RANDOM;
    set_deadline(FAULT_HOLD);
    traffic_on = 1'b1;
    power_up(1'b1);

    fault = 0;
    while (fault < st_count[0] && st_words[st_base[0] + fault][3:0] != 4'd5) fault++;
    if (fault == st_count[0])
      fail("framing: the case has no status packet of code 5");
    while (st_index <= fault && !outputs_done()) @(posedge clk_core);

    hold_on  = 1'b1;
    res_mode = LOW;
    stalled  = 0;
    longest  = 0;
    repeat (FAULT_HOLD) begin
      @(core_pre);
      stalled = (in_valid && in_ready === 1'b0) ? stalled + 1 : 0;
      if (stalled > longest) longest = stalled;
    end
    $display("framing: res_ready low for %0d core cycles from status packet %0d, input held off for %0d at most",
             FAULT_HOLD, fault, longest);
    if (longest < longint'(FULL_CYCLES))
      fail($sformatf("framing: the input was held off for %0d core cycles at most while res_ready was low, %0d needed",
                     longest, FULL_CYCLES));
    res_mode = RANDOM;
    last_progress = core_cycles;
    hold_on = 1'b0;
    finish_traffic();
  endtask

  task automatic run_reset(input bit core);
    logic [31:0] pick;
    int          target;
    int          span;
    longint      limit;
    string       which;

    in_mode  = RANDOM;
    sym_mode = RANDOM;
    res_mode = RANDOM;
    set_deadline(0);
    traffic_on = 1'b1;
    power_up(1'b1);

    // Phase a taken, then the reset while the core is busy: inside the
    // remaining soft symbols of phase a where there are any, else after a
    // short random wait.
    while (in_index < in_count[0]) @(posedge clk_core);
    pick   = next_random(seed ^ 32'h5eed_0001);
    target = -1;
    if (sym_count[0] > sym_index + 1)
      target = sym_index + 1 + int'(pick[23:0]) % (sym_count[0] - sym_index - 1);
    span  = (target < 0) ? 100 + int'(pick[11:0]) % 2400 : 40000;
    limit = core_cycles + longint'(span);
    while (core_cycles < limit && (target < 0 || sym_index < target)) @(posedge clk_core);
    #(1.3);
    which = core ? "core" : "front-end";
    $display("reset: %s reset asserted after %0d of %0d sym, %0d of %0d status and %0d of %0d residual words of phase a",
             which, sym_index, sym_count[0], st_index, st_count[0], res_index, res_count[0]);
    in_active = 1'b0;
    in_phase  = 1;
    in_index  = 0;
    in_gap    = 0;
    if (core) begin
      rst_core_n = 1'b0;
      out_phase  = 1;
      restart_streams();
    end else begin
      rst_fe_n   = 1'b0;
      await_code = 2;
    end

    repeat (12 + int'(pick[15:12])) @(fe_pre);
    rst_core_n = 1'b1;
    rst_fe_n   = 1'b1;
    in_active  = 1'b1;
    last_progress = core_cycles;
    finish_traffic();
  endtask

  task automatic run_rst_tck();
    in_mode  = RANDOM;
    sym_mode = RANDOM;
    res_mode = RANDOM;
    set_deadline(0);
    traffic_on = 1'b1;
    power_up(1'b1);

    while (in_index < in_count[0] / 4) @(posedge clk_core);
    pulse_trst();
    tap_check_idcode("after trst_n in traffic");

    // trst_n in the middle of a BYPASS shift
    tap_instruction(IR_BYPASS, "BYPASS in traffic");
    begin
      logic seen;
      tap_step(1'b1, 1'b0, seen);
      tap_step(1'b0, 1'b0, seen);
      tap_step(1'b0, 1'b0, seen);
      repeat (3) tap_step(1'b0, 1'b1, seen);
    end
    pulse_trst();
    tap_check_idcode("after trst_n in Shift-DR");
    mbist_control(1'b0, 1'b0, 1'b0, "MBIST_CTRL in traffic");

    while (in_index < in_count[0] * 3 / 4) @(posedge clk_core);
    pulse_trst();
    tap_check_idcode("after a second trst_n in traffic");
    finish_traffic();
  endtask

  task automatic run_tap();
    logic [63:0] seen;
    logic [3:0]  unused [5];

    sym_mode = RANDOM;
    res_mode = RANDOM;
    deadline_ns = 400000.0;
    power_up(1'b0);

    tap_check_idcode("after power-up");

    // IR length 4, captured value shifted out ahead of the new code
    tap_scan(1'b1, 8, {56'd0, IR_BYPASS, 4'b0110}, seen);
    if (seen[7:0] !== {4'b0110, IR_CAPTURE})
      fail($sformatf("tap: 8-bit IR scan shifted out %b, expected %b", seen[7:0], {4'b0110, IR_CAPTURE}));
    tap_check_bypass("BYPASS after an 8-bit IR scan");

    tap_instruction(IR_IDCODE, "IDCODE");
    tap_check_idcode("IDCODE instruction");

    // shifts resumed from Pause-DR and Pause-IR
    tap_scan(1'b0, 40, {56'd0, 8'h96}, seen, 13, 1'b1);
    if (seen[39:0] !== {8'h96, IDCODE})
      fail($sformatf("tap: IDCODE scan paused after 13 bits shifted out %010h, expected %010h",
                     seen[39:0], {8'h96, IDCODE}));
    tap_scan(1'b1, 4, {60'd0, IR_BYPASS}, seen, 2, 1'b1);
    if (seen[3:0] !== IR_CAPTURE)
      fail($sformatf("tap: IR scan paused after 2 bits captured %b, expected %b", seen[3:0], IR_CAPTURE));
    tap_check_bypass("BYPASS loaded by a paused IR scan");
    tap_instruction(IR_IDCODE, "IDCODE again");

    tap_instruction(IR_BYPASS, "BYPASS");
    tap_check_bypass("BYPASS");
    unused = '{4'b0000, 4'b0100, 4'b0111, 4'b1000, 4'b1110};
    foreach (unused[i]) begin
      tap_instruction(unused[i], $sformatf("code %b", unused[i]));
      tap_check_bypass($sformatf("code %b", unused[i]));
    end

    // Test-Logic-Reset by tms
    tap_instruction(IR_BYPASS, "BYPASS before tms reset");
    tap_reset_by_tms();
    tap_check_idcode("after five tms=1 clocks from Run-Test/Idle");
    tap_instruction(IR_BYPASS, "BYPASS before tms reset in Shift-DR");
    begin
      logic bit_seen;
      tap_step(1'b1, 1'b0, bit_seen);
      tap_step(1'b0, 1'b0, bit_seen);
      tap_step(1'b0, 1'b0, bit_seen);
      repeat (4) tap_step(1'b0, 1'b1, bit_seen);
    end
    tap_reset_by_tms();
    tap_check_idcode("after five tms=1 clocks from Shift-DR");

    // Test-Logic-Reset by trst_n
    tap_instruction(IR_BYPASS, "BYPASS before trst_n");
    pulse_trst();
    tap_check_idcode("after trst_n");

    // memory test registers at rest
    mbist_control(1'b0, 1'b0, 1'b0, "MBIST_CTRL at rest");
    tap_instruction(IR_MBIST_STS, "MBIST_STATUS at rest");
    begin
      logic [15:0] status;
      mbist_status(status);
      if (status !== 16'h0000)
        fail($sformatf("tap: MBIST_STATUS at rest is %04h, expected 0000", status));
    end

    traffic_on = 1'b1;
    last_progress = core_cycles;
    finish_traffic();
  endtask

  task automatic run_mbist();
    logic [15:0] status;
    int          polls;

    sym_mode = RANDOM;
    res_mode = RANDOM;
    set_deadline(300000);
    power_up(1'b0);
    wait_status(1);

    // a start with the select at 0 does nothing
    mbist_control(1'b1, 1'b0, 1'b0, "start with select 0");
    tap_instruction(IR_MBIST_STS, "MBIST_STATUS before any run");
    mbist_status(status);
    if (status !== 16'h0000)
      fail($sformatf("mbist: MBIST_STATUS after a start with select 0 is %04h, expected 0000", status));

    // select alone, ended by trst_n
    mbist_control(1'b0, 1'b1, 1'b0, "select 1");
    wait_cycles(40);
    bist_quiet = 1'b1;
    wait_cycles(400);
    bist_quiet = 1'b0;
    pulse_trst();
    wait_status(2);
    mbist_control(1'b0, 1'b0, 1'b0, "MBIST_CTRL after trst_n");

    // full run
    mbist_control(1'b0, 1'b1, 1'b0, "select 1 for the run");
    wait_cycles(40);
    bist_quiet = 1'b1;
    mbist_control(1'b1, 1'b1, 1'b1, "start");
    tap_instruction(IR_MBIST_STS, "MBIST_STATUS");
    mbist_status(status);
    if (status[15:14] !== 2'b10)
      fail($sformatf("mbist: first status after the start is %04h, expected running=1 done=0", status));
    polls = 1;
    while (status[14] !== 1'b1 && polls < 2000) begin
      mbist_status(status);
      polls++;
    end
    $display("mbist: status %04h after %0d polls", status, polls);
    if (status[14] !== 1'b1)
      fail($sformatf("mbist: no done after %0d polls, status %04h", polls, status));
    else if (status !== 16'h4000)
      fail($sformatf("mbist: done with status %04h, expected 4000 (fail bits %014b, running %b)",
                     status, status[13:0], status[15]));

    // back to function
    bist_quiet = 1'b0;
    in_mode    = RANDOM;
    mbist_control(1'b0, 1'b0, 1'b1, "select 0");
    in_active  = 1'b1;
    traffic_on = 1'b1;
    last_progress = core_cycles;
    finish_traffic();
  endtask

  // ================================================================
  // Main
  // ================================================================
  // The main block only calls tasks, and the defaults live in a block of
  // their own. Version 5.046 of Verilator carries values assigned in an
  // initial block past a case arm that waits, and then reads stale ones.
  initial begin : defaults
    rst_core_n = 1'b0;
    rst_fe_n   = 1'b0;
    trst_n     = 1'b0;
    in_valid   = 1'b0;
    in_tag     = 1'b0;
    in_first   = 1'b0;
    in_last    = 1'b0;
    in_data    = '0;
    sym_ready  = 1'b0;
    res_ready  = 1'b0;
    tms        = 1'b1;
    tdi        = 1'b0;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    scan_in    = '0;

    errors             = 0;
    deadline_ns        = 1.0e9;
    core_cycles        = 0;
    last_progress      = 0;
    mon_on             = 1'b0;
    bist_quiet         = 1'b0;
    traffic_on         = 1'b0;
    hold_on            = 1'b0;
    in_active          = 1'b0;
    in_phase           = 0;
    in_index           = 0;
    in_gap             = 0;
    in_mode            = HIGH;
    fe_took            = 1'b0;
    core_reset_strobes = 0;
    sym_mode           = HIGH;
    res_mode           = HIGH;
    sym_low            = 0;
    res_low            = 0;
    out_phase          = 0;
    await_code         = 0;
    figures_on         = 1'b0;
    windows_seen       = 0;
    current_window     = 0;
    restart_streams();
  end

  task automatic setup_run();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    case (test_name)
      "backpressure": case_name = "workload";
      "rst_tck":      case_name = "trst_n";
      "mbist":        case_name = "offsets";
      default:        case_name = test_name;
    endcase
    void'($value$plusargs("case=%s", case_name));
    in_random  = next_random(seed ^ 32'ha5a5_0f0f);
    sym_random = next_random(seed ^ 32'h3c3c_1234);
    res_random = next_random(seed ^ 32'h0ff0_9876);
    $display("test=%s case=%s seed=%0d clk_core %0.3f ns clk_fe %0.3f ns", test_name, case_name, seed, core_period,
             fe_period);
  endtask

  // power-up 1, memory test ended twice (trst_n, then select 0), then the case
  task automatic expect_memory_test();
    for (int i = st_count[0]; i >= 1; i--) st_words[i + 2] = st_words[i];
    st_words[1] = 32'h0000_0006;
    st_words[2] = 32'h0000_0006;
    st_count[0] = st_count[0] + 2;
  endtask

  task automatic run_workload();
    figures_on = 1'b1;
    run_case(1'b1);
    report_figures();
  endtask

  task automatic run_throughput();
    figures_on = 1'b1;
    run_case(1'b1);
    report_throughput();
  endtask

  task automatic close_run();
    if (!input_done())
      fail($sformatf("input: %0d of %0d words taken in the last phase", in_index, in_count[last_phase]));
    if (out_phase != last_phase)
      fail("the output streams never reached phase b (no reset status packet)");
    if (sym_index != sym_count[last_phase])
      fail($sformatf("stream=sym%s: %0d words seen, %0d expected", phase_text(), sym_index, sym_count[last_phase]));
    if (st_index != st_count[last_phase])
      fail($sformatf("stream=status%s: %0d packets seen, %0d expected", phase_text(), st_index, st_count[last_phase]));
    if (res_index != res_count[last_phase])
      fail($sformatf("stream=res%s: %0d words seen, %0d expected", phase_text(), res_index, res_count[last_phase]));
    if (sym_open)
      fail("stream=sym: the last packet never ended");
    if (res_chip != 0)
      fail($sformatf("stream=res: the last window stopped at chip %0d", res_chip));

    $display("test=%s: %0d sym, %0d status and %0d residual words checked, %0.1f us, %0d core cycles",
             test_name, sym_index, st_index, res_index, $realtime / 1000.0, core_cycles);
    if (errors != 0)
      $fatal(1, "BENCH FAIL test=%s: %0d errors", test_name, errors);
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin : main
    #(0.01);
    setup_run();
    case (test_name)
      "workload": begin
        load_case(case_name, 1'b0);
        run_workload();
      end
      "fingers_20x3", "fingers_16x3", "fingers_16x2", "fingers_8x1", "fingers_mixed": begin
        load_case(case_name, 1'b0);
        run_throughput();
      end
      "forward", "reconfig", "offsets", "mixed", "malformed": begin
        load_case(case_name, 1'b0);
        run_case(1'b0);
      end
      "framing": begin
        load_case(case_name, 1'b0);
        run_framing();
      end
      "backpressure": begin
        load_case(case_name, 1'b0);
        run_backpressure();
      end
      "rst_core", "rst_fe": begin
        load_case(case_name, 1'b1);
        run_reset(test_name == "rst_core");
      end
      "rst_tck": begin
        load_case(case_name, 1'b0);
        run_rst_tck();
      end
      "tap": begin
        load_nothing();
        run_tap();
      end
      "mbist": begin
        load_case(case_name, 1'b0);
        expect_memory_test();
        run_mbist();
      end
      default:
        $fatal(1, "BENCH FAIL test=%s: no such run", test_name);
    endcase
    close_run();
  end

endmodule
