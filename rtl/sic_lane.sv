// ------------------------------------------------------------------
// sic_lane.sv   Despread and cancel lane
// ------------------------------------------------------------------

module sic_lane
    import sic_pkg::*;
#(
    parameter int INDEX = 0
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                clear,
    input  logic                scan_en,

    // job load
    input  logic                load_common,
    input  logic                load_delay,
    input  logic                load_tap,
    input  logic [2:0]          load_kind,
    input  logic [UWORD_W-1:0]  load_word,
    input  logic                load_code,
    input  logic                load_keep,
    input  logic                load_first,
    input  logic [LANE_W-1:0]   load_slot,

    // pass control
    input  logic                pass_run,
    input  logic                pass_cancel,
    input  logic [9:0]          pass_cycle,
    input  logic [1:0]          window_slot,
    output logic                idle,
    output logic                quiet,

    // residual access
    output logic                rd_valid,
    output logic [ADDR_W-1:0]   rd_addr,
    output logic                valid_2,
    output logic [ADDR_W-1:0]   addr_2,
    output logic                valid_3,
    output logic [ADDR_W-1:0]   addr_3,
    input  logic [WORD_W-1:0]   rd_data,
    input  logic                fwd_near,
    input  logic [WORD_W-1:0]   near_data,
    output logic                wr_valid,
    output logic [ADDR_W-1:0]   wr_addr,
    output logic [WORD_W-1:0]   wr_data,

    // metrics and decisions
    output logic                dpdch_valid,
    output logic [METRIC_W-1:0] dpdch_metric,
    output logic                dpdch_odd,
    output logic                dpdch_edge,
    input  logic                dpdch_taken,
    output logic                dpcch_valid,
    output logic [METRIC_W-1:0] dpcch_metric,
    output logic                dpcch_edge,
    input  logic                dpcch_taken,
    output logic [LANE_W-1:0]   slot,
    output logic [2:0]          offset,
    input  logic                dec_data,
    input  logic                dec_control,

    // running state for the next window
    output logic [UWORD_W-1:0]  run_a,
    output logic [UWORD_W-1:0]  run_b
);

    // ==============================================================
    // Declarations
    // ==============================================================
    // job
    logic                 active;
    logic                 first;
    logic [LANE_W-1:0]    user_slot;
    logic [7:0]           phase;
    logic [2:0]           sf_sel;
    logic [GAIN_W-1:0]    beta_d;
    logic [GAIN_W-1:0]    beta_c;
    logic [6:0]           delay;
    logic [TAP_W-1:0]     tap [4];
    logic [CODE_W-1:0]    code_x;
    logic [CODE_W-1:0]    code_y;
    logic [STATE_W-1:0]   cancel_state;
    logic                 job_clk;
    logic                 job_enable;

    // start of a pass
    logic signed [9:0]    start_shift;
    logic [CHIP_W-1:0]    start_chip;
    logic [2:0]           start_offset;
    logic                 start;

    // issue
    logic                 issuing;
    logic [9:0]           chip;
    logic [CHIP_W-1:0]    pointer;
    logic [7:0]           position;
    logic                 parity;
    logic                 odd_symbol;
    logic                 leading;
    logic                 chip_last;
    logic [7:0]           sf_mask;
    logic                 data_end;
    logic                 data_start;
    logic                 control_end;
    logic                 control_start;
    logic                 masked;
    logic                 c1;
    logic                 c2;
    logic                 s_i;
    logic                 s_q;
    logic                 code_d;
    logic                 sign_a;
    logic                 cancel_chip;
    logic [CODE_W-1:0]    next_x;
    logic [CODE_W-1:0]    next_y;

    // pipeline towards the data return, stages 0 to 3
    logic [3:0]           read_valid;
    logic [3:0]           write_valid;
    logic [ADDR_W-1:0]    addr_pipe [4];
    logic [3:0]           pipe_si;
    logic [3:0]           pipe_sq;
    logic [3:0]           pipe_cd;
    logic [3:0]           pipe_data_end;
    logic [3:0]           pipe_data_zero;
    logic [3:0]           pipe_control_end;
    logic [3:0]           pipe_control_zero;
    logic [3:0]           pipe_last;
    logic [3:0]           pipe_odd;
    logic [2:0]           pipe_kappa;
    logic [2:0]           pipe_sigma;
    logic [2:0]           pipe_turn;

    // regeneration
    logic signed [PRE_W-1:0]   pre [8];
    logic signed [REGEN_W-1:0] regen_q [4];
    logic [3:0]                regen_neg;
    logic signed [PRE_W-1:0]   regen_v [4];
    logic [3:0]                regen_s;

    // subtract
    logic [WORD_W-1:0]    base;

    // despread
    logic signed [9:0]    y_part [4];
    logic signed [9:0]    y_reg [4];
    logic                 y_valid;
    logic                 y_cd;
    logic                 y_data_end;
    logic                 y_data_zero;
    logic                 y_control_end;
    logic                 y_control_zero;
    logic                 y_last;
    logic                 y_odd;
    logic signed [CORR_W-1:0] sum_d [4];
    logic signed [CORR_W-1:0] sum_c [4];
    logic signed [CORR_W-1:0] sum_d_next [4];
    logic signed [CORR_W-1:0] sum_c_next [4];
    logic signed [CORR_W-1:0] snap_d [4];
    logic signed [CORR_W-1:0] snap_c [4];
    logic                 sum_clk;
    logic                 snap_d_clk;
    logic                 snap_c_clk;
    logic                 take_d;
    logic                 take_c;

    // multiplier jobs
    localparam logic [2:0] JOB_NONE         = 3'd0;
    localparam logic [2:0] JOB_DATA         = 3'd1;
    localparam logic [2:0] JOB_CONTROL      = 3'd2;
    localparam logic [2:0] JOB_DATA_EDGE    = 3'd3;
    localparam logic [2:0] JOB_CONTROL_EDGE = 3'd4;
    localparam logic [2:0] JOB_PREPARE      = 3'd5;

    logic                 pend_d;
    logic                 pend_d_odd;
    logic                 pend_c;
    logic                 pend_de;
    logic                 pend_de_odd;
    logic                 pend_ce;
    logic                 prep_due;
    logic [3:0]           prep_index;
    logic [3:0]           op_step;
    logic                 op_negate;
    logic [2:0]           job;
    logic [2:0]           step;
    logic                 job_odd;
    logic                 job_last_step;
    logic                 job_free;
    logic                 is_data;
    logic                 is_control;
    logic                 take_de;
    logic                 take_ce;

    logic signed [TAP_W-1:0]  op_h;
    logic signed [CORR_W-1:0] op_z;
    logic signed [8:0]        tap_sum;
    logic signed [8:0]        tap_diff;
    logic signed [TAP_W-1:0]  m0_h;
    logic signed [CORR_W-1:0] m0_z;
    logic signed [22:0]       m1_low;
    logic signed [21:0]       m1_high;
    logic signed [PROD_W-1:0] m2_product;
    logic [2:0]               m_job [3];
    logic [3:0]               m_step [3];
    logic [1:0]               m_flags [3];   // negate, odd
    logic [2:0]               m_valid;
    logic signed [METRIC_W-1:0] m_acc;
    logic signed [METRIC_W-1:0] m_acc_next;
    logic signed [PROD_W-1:0]   m_term;

    // ==============================================================
    // Job registers
    // ==============================================================
    // The job words change only while loading, so they sit behind one
    // clock gate. The state swap at the end of a despread pass and the
    // captures in it open the gate as well.
    logic capture_this;
    logic swap;

    assign job_enable = load_common | load_delay | load_tap | capture_this | swap | issuing;

    sic_clock_gate u_job_gate (
        .clk         (clk),
        .enable      (job_enable),
        .test_enable (scan_en),
        .gclk        (job_clk)
    );

    always_ff @(posedge job_clk) begin
        if (load_common) begin
            case (load_kind)
                LOAD_W01: begin
                    beta_d <= load_word[51:48];
                    beta_c <= load_word[55:52];
                    if (!load_keep) begin
                        sf_sel <= load_word[58:56];
                    end
                end
                LOAD_RUN_A: begin
                    code_x    <= load_word[CODE_W-1:0];
                    code_y    <= load_word[STATE_W-1:CODE_W];
                    user_slot <= load_slot;
                    first     <= load_first;
                    if (load_keep) begin
                        phase  <= load_word[57:50];
                        sf_sel <= load_word[60:58];
                    end
                end
                LOAD_RUN_B: begin
                    cancel_state <= load_word[STATE_W-1:0];
                end
                LOAD_W23: begin
                    if (!load_keep) begin
                        phase <= load_word[7:0];
                    end
                    if (load_code) begin
                        code_x <= load_word[56:32];
                    end
                end
                LOAD_W45: begin
                    if (load_code) begin
                        code_y <= load_word[CODE_W-1:0];
                    end
                end
                default: begin
                end
            endcase
        end else if (swap) begin
            code_x       <= cancel_state[CODE_W-1:0];
            code_y       <= cancel_state[STATE_W-1:CODE_W];
            cancel_state <= {next_y, next_x};
        end else if (issuing && (!pass_cancel || cancel_chip)) begin
            code_x <= next_x;
            code_y <= next_y;
            if (capture_this) begin
                cancel_state <= {code_y, code_x};
            end
        end
        if (load_delay) begin
            delay <= load_word[38:32];
        end
        if (load_tap) begin
            for (int i = 0; i < 4; i++) begin
                tap[i] <= load_word[8*i +: 8];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
        end else if (clear) begin
            active <= 1'b0;
        end else if (load_common && load_kind == LOAD_IDLE) begin
            active <= 1'b0;
        end else if (load_common && load_kind == LOAD_RUN_A) begin
            active <= 1'b1;
        end
    end

    assign slot  = user_slot;
    // After the cancel pass the code registers hold the state at the
    // start of the next cancel pass: 512 chips on from this one, or 256
    // in a first window that decides one DPCCH symbol.
    assign run_a = {3'd0, sf_sel, phase, cancel_state};
    assign run_b = {14'd0, code_y, code_x};

    // ==============================================================
    // Start of a pass
    // ==============================================================
    // A despread pass starts at user chip 512 w, a cancel pass at the
    // first DPCCH boundary that the window decides.
    always_comb begin
        if (!pass_cancel || phase == 8'd0) begin
            start_shift = 10'sd0;
        end else if (first) begin
            start_shift = $signed({2'b00, phase});
        end else begin
            start_shift = $signed({2'b00, phase}) - 10'sd256;
        end
    end

    assign start_chip   = {window_slot, 9'd0} + CHIP_W'(delay) + CHIP_W'(start_shift);
    assign start_offset = start_chip[2:0] - 3'(INDEX);
    assign offset       = start_offset;
    assign start        = pass_run & active & (pass_cycle == {7'd0, start_offset}) & ~issuing;

    // ==============================================================
    // Issue
    // ==============================================================
    assign sf_mask       = 8'((9'd8 << sf_sel) - 9'd1);
    assign data_end      = (position & sf_mask) == sf_mask;
    assign data_start    = (position & sf_mask) == 8'd0;
    assign control_end   = position == 8'd255;
    assign control_start = position == 8'd0;
    assign chip_last     = chip == 10'd511;
    assign masked        = leading & ~control_start;
    assign cancel_chip   = ~(first & (phase != 8'd0) & chip[8]);

    // Scrambling code of the chip held in the state registers. An odd
    // chip takes c2 of the even chip before it, which is the state
    // shifted by one place.
    assign c1  = code_x[0] ^ code_y[0];
    assign c2  = parity ? (code_x[3] ^ code_x[6] ^ code_x[17] ^ code_y[3] ^ code_y[5] ^ code_y[16])
                        : (code_x[4] ^ code_x[7] ^ code_x[18] ^ code_y[4] ^ code_y[6] ^ code_y[17]);
    assign s_i = c1;
    assign s_q = c1 ^ parity ^ c2;

    assign next_x = {code_x[0] ^ code_x[3], code_x[CODE_W-1:1]};
    assign next_y = {code_y[0] ^ code_y[1] ^ code_y[2] ^ code_y[3], code_y[CODE_W-1:1]};

    assign code_d = position[1];
    assign sign_a = dec_data ^ code_d;

    assign capture_this = issuing & ~pass_cancel & first & control_start & ~chip[8];
    assign swap         = issuing & ~pass_cancel & chip_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issuing    <= 1'b0;
            chip       <= '0;
            leading    <= 1'b0;
            odd_symbol <= 1'b0;
        end else if (clear) begin
            issuing    <= 1'b0;
            chip       <= '0;
            leading    <= 1'b0;
            odd_symbol <= 1'b0;
        end else if (start) begin
            issuing    <= 1'b1;
            chip       <= '0;
            leading    <= ~pass_cancel & first & (phase != 8'd0);
            odd_symbol <= 1'b0;
        end else if (issuing) begin
            issuing <= ~chip_last;
            chip    <= chip + 10'd1;
            if (control_start) begin
                leading <= 1'b0;
            end
            if (data_end && !masked) begin
                odd_symbol <= ~odd_symbol;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            pointer  <= start_chip;
            position <= pass_cancel ? 8'd0 : -phase;
            parity   <= pass_cancel & phase[0];
        end else if (issuing) begin
            pointer  <= pointer + CHIP_W'(1);
            position <= position + 8'd1;
            parity   <= ~parity;
        end
    end

    // ==============================================================
    // Stage 0: issue registers
    // ==============================================================
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid  <= '0;
            write_valid <= '0;
        end else if (clear) begin
            read_valid  <= '0;
            write_valid <= '0;
        end else begin
            read_valid[0]  <= issuing & (~pass_cancel | cancel_chip);
            write_valid[0] <= issuing & pass_cancel & cancel_chip;
            for (int s = 1; s < 4; s++) begin
                read_valid[s]  <= read_valid[s-1];
                write_valid[s] <= write_valid[s-1];
            end
        end
    end

    always_ff @(posedge clk) begin
        addr_pipe[0]         <= pointer[CHIP_W-1:3];
        pipe_si[0]           <= s_i;
        pipe_sq[0]           <= s_q;
        pipe_cd[0]           <= code_d;
        pipe_data_end[0]     <= data_end & ~masked;
        pipe_data_zero[0]    <= data_start | (chip == 10'd0);
        pipe_control_end[0]  <= control_end & ~masked;
        pipe_control_zero[0] <= control_start | (chip == 10'd0);
        pipe_last[0]         <= chip_last;
        pipe_odd[0]          <= odd_symbol;
        pipe_kappa[0]        <= sign_a ^ dec_control;
        pipe_sigma[0]        <= s_i ^ sign_a;
        pipe_turn[0]         <= s_i ^ s_q;
        for (int s = 1; s < 4; s++) begin
            addr_pipe[s]         <= addr_pipe[s-1];
            pipe_si[s]           <= pipe_si[s-1];
            pipe_sq[s]           <= pipe_sq[s-1];
            pipe_cd[s]           <= pipe_cd[s-1];
            pipe_data_end[s]     <= pipe_data_end[s-1];
            pipe_data_zero[s]    <= pipe_data_zero[s-1];
            pipe_control_end[s]  <= pipe_control_end[s-1];
            pipe_control_zero[s] <= pipe_control_zero[s-1];
            pipe_last[s]         <= pipe_last[s-1];
            pipe_odd[s]          <= pipe_odd[s-1];
        end
        pipe_kappa[2:1] <= pipe_kappa[1:0];
        pipe_sigma[2:1] <= pipe_sigma[1:0];
        pipe_turn[2:1]  <= pipe_turn[1:0];
    end

    assign rd_valid = read_valid[0];
    assign rd_addr  = addr_pipe[0];
    assign valid_2  = write_valid[2];
    assign addr_2   = addr_pipe[2];
    assign valid_3  = write_valid[3];
    assign addr_3   = addr_pipe[3];

    // ==============================================================
    // Regeneration, stage 3
    // ==============================================================
    // With t = sI sQ, k = a b and s = sI a, the chip is eI = s X and
    // eQ = s Y for t = +1, and eI = s Y, eQ = -s X for t = -1, where
    // X = A2 - k B1 and Y = A1 + k B2 are sums kept for the pass. The
    // rounding (s v + 16) >>> 5 equals s ((v + 15 + [s > 0]) >>> 5), so
    // the sign is kept apart and applied in the subtraction.
    always_comb begin
        for (int a = 0; a < 2; a++) begin
            logic signed [PRE_W-1:0] x;
            logic signed [PRE_W-1:0] y;
            x              = pipe_kappa[2] ? pre[4*a+1] : pre[4*a+0];
            y              = pipe_kappa[2] ? pre[4*a+3] : pre[4*a+2];
            regen_v[2*a]   = pipe_turn[2] ? y : x;
            regen_s[2*a]   = pipe_sigma[2];
            regen_v[2*a+1] = pipe_turn[2] ? x : y;
            regen_s[2*a+1] = pipe_sigma[2] ^ pipe_turn[2];
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 4; i++) begin
            regen_q[i]   <= REGEN_W'((15'(regen_v[i]) + (regen_s[i] ? 15'sd15 : 15'sd16)) >>> 5);
            regen_neg[i] <= regen_s[i];
        end
    end

    // ==============================================================
    // Stage 4: subtract and saturate
    // ==============================================================
    assign base = fwd_near ? near_data : rd_data;

    function automatic logic [7:0] subtract(input logic [7:0] residual, input logic signed [REGEN_W-1:0] q,
                                            input logic negative);
        logic signed [9:0] value;
        value = negative ? 10'($signed(residual)) + 10'(q) : 10'($signed(residual)) - 10'(q);
        if (value > 10'sd127) begin
            return 8'h7f;
        end else if (value < -10'sd128) begin
            return 8'h80;
        end else begin
            return value[7:0];
        end
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_valid <= 1'b0;
        end else begin
            wr_valid <= write_valid[3] & ~clear;
        end
    end

    always_ff @(posedge clk) begin
        wr_addr <= addr_pipe[3];
        for (int i = 0; i < 4; i++) begin
            wr_data[8*i +: 8] <= subtract(base[8*i +: 8], regen_q[i], regen_neg[i]);
        end
    end

    // ==============================================================
    // Despread, stage 4
    // ==============================================================
    always_comb begin
        for (int a = 0; a < 2; a++) begin
            logic signed [9:0] r_i;
            logic signed [9:0] r_q;
            r_i = 10'($signed(rd_data[16*a +: 8]));
            r_q = 10'($signed(rd_data[16*a+8 +: 8]));
            y_part[2*a]   = (pipe_si[3] ? -r_i : r_i) + (pipe_sq[3] ? -r_q : r_q);
            y_part[2*a+1] = (pipe_si[3] ? -r_q : r_q) - (pipe_sq[3] ? -r_i : r_i);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            y_valid <= 1'b0;
        end else begin
            y_valid <= read_valid[3] & ~write_valid[3] & ~clear;
        end
    end

    always_ff @(posedge clk) begin
        y_reg          <= y_part;
        y_cd           <= pipe_cd[3];
        y_data_end     <= pipe_data_end[3];
        y_data_zero    <= pipe_data_zero[3];
        y_control_end  <= pipe_control_end[3];
        y_control_zero <= pipe_control_zero[3];
        y_last         <= pipe_last[3];
        y_odd          <= pipe_odd[3];
    end

    // ==============================================================
    // Despread, stage 5: symbol sums
    // ==============================================================
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            sum_d_next[i] = (y_data_zero ? CORR_W'(0) : sum_d[i]) + (y_cd ? -CORR_W'(y_reg[i]) : CORR_W'(y_reg[i]));
            sum_c_next[i] = (y_control_zero ? CORR_W'(0) : sum_c[i]) + CORR_W'(y_reg[i]);
        end
    end

    assign take_d  = y_valid & y_data_end;
    assign take_c  = y_valid & y_control_end;
    assign take_de = y_valid & y_last & ~y_data_end;
    assign take_ce = y_valid & y_last & ~y_control_end;

    sic_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (y_valid),
        .test_enable (scan_en),
        .gclk        (sum_clk)
    );

    sic_clock_gate u_snap_d_gate (
        .clk         (clk),
        .enable      (take_d),
        .test_enable (scan_en),
        .gclk        (snap_d_clk)
    );

    sic_clock_gate u_snap_c_gate (
        .clk         (clk),
        .enable      (take_c),
        .test_enable (scan_en),
        .gclk        (snap_c_clk)
    );

    always_ff @(posedge sum_clk) begin
        sum_d <= sum_d_next;
        sum_c <= sum_c_next;
    end

    always_ff @(posedge snap_d_clk) begin
        snap_d <= sum_d_next;
    end

    always_ff @(posedge snap_c_clk) begin
        snap_c <= sum_c_next;
    end

    // ==============================================================
    // Multiplier jobs
    // ==============================================================
    // A DPDCH job and a DPCCH job take four products each, so both fit
    // between two ends of an SF 8 symbol. The products of the cancel
    // pass follow the last sums of a despread pass.
    // Real symbol ends come at least SF chips apart and take their
    // sums from the snapshots. The partial sums of the last chip stay in
    // the running sums, so their jobs wait until the metric outputs are
    // free, because they can follow a real end by one chip.
    assign job_free  = (job == JOB_NONE) | job_last_step;
    logic data_flight;
    logic control_flight;
    logic data_free;
    logic control_free;

    always_comb begin
        data_flight    = is_data;
        control_flight = is_control;
        for (int s = 0; s < 3; s++) begin
            data_flight    = data_flight | (m_valid[s] & ((m_job[s] == JOB_DATA) | (m_job[s] == JOB_DATA_EDGE)));
            control_flight = control_flight | (m_valid[s] & ((m_job[s] == JOB_CONTROL) | (m_job[s] == JOB_CONTROL_EDGE)));
        end
    end

    assign data_free    = ~dpdch_valid & ~data_flight;
    assign control_free = ~dpcch_valid & ~control_flight;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pend_d   <= 1'b0;
            pend_c   <= 1'b0;
            pend_de  <= 1'b0;
            pend_ce  <= 1'b0;
            prep_due <= 1'b0;
            prep_index <= '0;
            job      <= JOB_NONE;
            step     <= '0;
        end else if (clear) begin
            pend_d   <= 1'b0;
            pend_c   <= 1'b0;
            pend_de  <= 1'b0;
            pend_ce  <= 1'b0;
            prep_due <= 1'b0;
            prep_index <= '0;
            job      <= JOB_NONE;
            step     <= '0;
        end else begin
            if (job_free) begin
                step <= '0;
                if (pend_d) begin
                    job <= JOB_DATA;
                end else if (pend_c) begin
                    job <= JOB_CONTROL;
                end else if (prep_due) begin
                    job <= JOB_PREPARE;
                end else if (pend_de && data_free) begin
                    job <= JOB_DATA_EDGE;
                end else if (pend_ce && control_free) begin
                    job <= JOB_CONTROL_EDGE;
                end else begin
                    job <= JOB_NONE;
                end
            end else begin
                step <= step + 3'd1;
            end

            if (take_d) begin
                pend_d <= 1'b1;
            end else if (job_free) begin
                pend_d <= 1'b0;
            end

            if (take_c) begin
                pend_c <= 1'b1;
            end else if (job_free && !pend_d) begin
                pend_c <= 1'b0;
            end

            if (take_de) begin
                pend_de <= 1'b1;
            end else if (job_free && !pend_d && !pend_c && !prep_due && data_free) begin
                pend_de <= 1'b0;
            end

            if (take_ce) begin
                pend_ce <= 1'b1;
            end else if (job_free && !pend_d && !pend_c && !prep_due && !(pend_de && data_free) && control_free) begin
                pend_ce <= 1'b0;
            end

            // The eight products of the cancel pass fill free cycles of
            // the despread pass, one at a time, so that no symbol job
            // waits for them.
            if (start && !pass_cancel) begin
                prep_due   <= 1'b1;
                prep_index <= '0;
            end else if (job_free && !pend_d && !pend_c && prep_due) begin
                prep_index <= prep_index + 4'd1;
                if (prep_index == 4'd15) begin
                    prep_due <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (take_d) begin
            pend_d_odd <= y_odd;
        end
        if (take_de) begin
            pend_de_odd <= y_odd;
        end
        if (job_free) begin
            job_odd <= pend_d ? pend_d_odd : pend_de_odd;
        end
    end

    assign job_last_step = (job == JOB_PREPARE) | (step == 3'd3);

    assign is_data    = (job == JOB_DATA) | (job == JOB_DATA_EDGE);
    assign is_control = (job == JOB_CONTROL) | (job == JOB_CONTROL_EDGE);

    // Operands. A product of the cancel pass takes its index from the
    // last step of the job before, which it follows by one cycle. With
    // hs = hI + hQ and hd = hI - hQ of an antenna, its entries are
    // X = hd bd -+ hs bc and Y = hs bd +- hd bc, two products each.
    logic [3:0] prep_current;
    logic [1:0] prep_kind;

    always_ff @(posedge clk) begin
        if (job_free) begin
            prep_current <= prep_index;
        end
    end

    assign op_step   = (job == JOB_PREPARE) ? prep_current : {1'b0, step};
    assign prep_kind = prep_current[2:1];
    assign op_negate = (job == JOB_PREPARE) ? prep_current[0] & (prep_kind[0] == prep_kind[1])
                                            : is_control & step[0];

    always_comb begin
        logic [1:0] a;
        a        = prep_current[3] ? 2'd2 : 2'd0;
        tap_sum  = 9'($signed(tap[a])) + 9'($signed(tap[a+1]));
        tap_diff = 9'($signed(tap[a])) - 9'($signed(tap[a+1]));
        case (job)
            JOB_DATA: begin
                op_h = $signed(tap[step[1:0]]);
                op_z = snap_d[step[1:0]];
            end
            JOB_CONTROL: begin
                op_h = $signed(tap[step[1:0]]);
                op_z = snap_c[step[1:0] ^ 2'd1];
            end
            JOB_DATA_EDGE: begin
                op_h = $signed(tap[step[1:0]]);
                op_z = sum_d[step[1:0]];
            end
            JOB_CONTROL_EDGE: begin
                op_h = $signed(tap[step[1:0]]);
                op_z = sum_c[step[1:0] ^ 2'd1];
            end
            default: begin
                op_h = $signed({4'd0, prep_current[0] ? beta_c : beta_d});
                op_z = CORR_W'((prep_kind[1] ^ prep_current[0]) ? tap_sum : tap_diff);
            end
        endcase
    end

    // Stage M0: operands, M1: half products, M2: product, M3: sum
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_valid <= '0;
        end else begin
            m_valid <= {m_valid[1:0], (job != JOB_NONE) & ~clear};
        end
    end

    always_ff @(posedge clk) begin
        m0_h       <= op_h;
        m0_z       <= op_z;
        m1_low     <= m0_z * $signed({1'b0, m0_h[3:0]});
        m1_high    <= m0_z * $signed(m0_h[7:4]);
        m2_product <= PROD_W'(m1_low) + (PROD_W'(m1_high) <<< 4);
        m_job[0]   <= job;
        m_step[0]  <= op_step;
        m_flags[0] <= {op_negate, job_odd};
        for (int s = 1; s < 3; s++) begin
            m_job[s]   <= m_job[s-1];
            m_step[s]  <= m_step[s-1];
            m_flags[s] <= m_flags[s-1];
        end
    end

    assign m_term     = m_flags[2][1] ? -m2_product : m2_product;
    assign m_acc_next = ((m_step[2][1:0] == 2'd0) ? METRIC_W'(0) : m_acc) + METRIC_W'(m_term);

    // The sum and the products of the pass change only with a product
    // at the end of the multiplier.
    logic result_clk;

    sic_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (m_valid[2]),
        .test_enable (scan_en),
        .gclk        (result_clk)
    );

    always_ff @(posedge result_clk) begin
        m_acc <= m_acc_next;
        if (m_job[2] == JOB_PREPARE) begin
            if (m_step[2][0]) begin
                pre[m_step[2][3:1]] <= pre[m_step[2][3:1]] + PRE_W'(m_term);
            end else begin
                pre[m_step[2][3:1]] <= PRE_W'(m_term);
            end
        end
    end

    // Metric holds for the combiner
    logic data_done;
    logic control_done;

    assign data_done    = m_valid[2] & ((m_job[2] == JOB_DATA) | (m_job[2] == JOB_DATA_EDGE)) & (m_step[2][1:0] == 2'd3);
    assign control_done = m_valid[2] & ((m_job[2] == JOB_CONTROL) | (m_job[2] == JOB_CONTROL_EDGE)) & (m_step[2][1:0] == 2'd3);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dpdch_valid <= 1'b0;
            dpcch_valid <= 1'b0;
        end else if (clear) begin
            dpdch_valid <= 1'b0;
            dpcch_valid <= 1'b0;
        end else begin
            if (data_done) begin
                dpdch_valid <= 1'b1;
            end else if (dpdch_taken) begin
                dpdch_valid <= 1'b0;
            end
            if (control_done) begin
                dpcch_valid <= 1'b1;
            end else if (dpcch_taken) begin
                dpcch_valid <= 1'b0;
            end
        end
    end

    logic dpdch_clk;
    logic dpcch_clk;

    sic_clock_gate u_dpdch_gate (
        .clk         (clk),
        .enable      (data_done),
        .test_enable (scan_en),
        .gclk        (dpdch_clk)
    );

    sic_clock_gate u_dpcch_gate (
        .clk         (clk),
        .enable      (control_done),
        .test_enable (scan_en),
        .gclk        (dpcch_clk)
    );

    always_ff @(posedge dpdch_clk) begin
        dpdch_metric <= m_acc_next;
        dpdch_odd    <= m_flags[2][0];
        dpdch_edge   <= m_job[2] == JOB_DATA_EDGE;
    end

    always_ff @(posedge dpcch_clk) begin
        dpcch_metric <= m_acc_next;
        dpcch_edge   <= m_job[2] == JOB_CONTROL_EDGE;
    end

    assign quiet = ~y_valid & ~pend_d & ~pend_c & ~pend_de & ~pend_ce & ~(is_data | is_control)
                 & ~(|m_valid) & ~dpdch_valid & ~dpcch_valid;

    assign idle = ~issuing & ~(|read_valid) & ~(|write_valid) & ~wr_valid & ~y_valid & ~pend_d & ~pend_c
                & ~pend_de & ~pend_ce & ~prep_due & (job == JOB_NONE) & ~(|m_valid) & ~dpdch_valid & ~dpcch_valid;

    // ==============================================================
    // Checks
    // ==============================================================
    // Lanes stay on their rotation, so no two lanes meet on a bank.
    a_rotation: assert property (@(posedge clk) disable iff (clear)
        issuing |-> pointer[2:0] == 3'(INDEX) + pass_cycle[2:0] - 3'd1)
        else $error("lane %0d: chip %0d off its bank rotation", INDEX, pointer);

    a_products: assert property (@(posedge clk) disable iff (clear)
        (issuing && pass_cancel) |-> !prep_due)
        else $error("lane %0d: cancel pass before the products of the pass", INDEX);

    a_sums: assert property (@(posedge clk) disable iff (clear)
        !(take_d && job_free && pend_d))
        else $error("lane %0d: DPDCH sums overwritten before their products were taken", INDEX);

    a_dpdch_hold: assert property (@(posedge clk) disable iff (clear)
        data_done |-> (!dpdch_valid || dpdch_taken))
        else $error("lane %0d: DPDCH metric overwritten before the combiner took it", INDEX);

    a_dpcch_hold: assert property (@(posedge clk) disable iff (clear)
        control_done |-> (!dpcch_valid || dpcch_taken))
        else $error("lane %0d: DPCCH metric overwritten before the combiner took it", INDEX);

endmodule
