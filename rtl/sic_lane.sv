// ------------------------------------------------------------------
// sic_lane.sv   Despread and cancel lane over one chip range
// ------------------------------------------------------------------

module sic_lane
    import sic_pkg::*;
#(
    parameter int LANES = sic_pkg::LANES,
    parameter int INDEX = 0
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  clear,
    input  logic                  scan_en,

    // code state of the next job, and the frame start of the running one
    input  logic                  state_load,
    input  logic [STATE_W-1:0]    state_next,
    input  logic                  code_restart,
    input  logic [NUMBER_W-1:0]   code_number,

    // job, taken by every lane on the same edge
    input  logic                  job_start,
    input  logic                  job_cancel,
    input  logic                  job_first,
    input  logic                  job_head,
    input  logic                  job_tail,
    input  logic [9:0]            job_base,
    input  logic [9:0]            job_limit,
    input  logic [6:0]            job_delay,
    input  logic [7:0]            job_phase,
    input  logic [2:0]            job_sf_sel,
    input  logic [1:0]            window_slot,
    input  logic [WORD_W-1:0]     weight_tap,
    input  logic [8*PRE_W-1:0]    regen_products,
    input  logic [63:0]           dec_data,
    input  logic [1:0]            dec_control,
    output logic                  idle,

    // code state at the chip in issue
    output logic [STATE_W-1:0]    state,
    output logic                  capture,

    // residual access
    output logic                  rd_valid,
    output logic [2:0]            rd_bank,
    output logic [ADDR_W-1:0]     rd_addr,
    output logic                  valid_2,
    output logic [2:0]            bank_2,
    output logic [ADDR_W-1:0]     addr_2,
    output logic                  valid_3,
    output logic [2:0]            bank_3,
    output logic [ADDR_W-1:0]     addr_3,
    input  logic [WORD_W-1:0]     rd_data,
    input  logic                  fwd_near,
    input  logic [WORD_W-1:0]     near_data,
    output logic                  wr_valid,
    output logic [2:0]            wr_bank,
    output logic [ADDR_W-1:0]     wr_addr,
    output logic [WORD_W-1:0]     wr_data,

    // symbol parts of a user's last finger
    output logic                  part_valid,
    output logic                  part_parity,
    output logic [INDEX_W-1:0]    part_index,
    output logic [SUM_W-1:0]      part_value,
    output logic                  edge_valid,
    output logic                  edge_parity,
    output logic [SUM_W-1:0]      edge_head_d,
    output logic [SUM_W-1:0]      edge_tail_d,
    output logic [SUM_W-1:0]      edge_head_c,
    output logic [SUM_W-1:0]      edge_tail_c,
    output logic [INDEX_W-1:0]    edge_index_d,
    output logic [1:0]            edge_index_c,
    output logic [5:0]            edge_flags
);

    localparam int RANGE      = range_chips(LANES);
    localparam int START      = INDEX * RANGE;
    localparam int LENGTH     = (INDEX == LANES - 1) ? last_chips(LANES) : RANGE;
    localparam int PARTS      = range_symbols(LANES);
    localparam int PART_W     = $clog2(PARTS);
    localparam int T_W        = 7;
    // |P| + |Q| <= sqrt(2) |h| |r| <= 46,341 an antenna, below 2^17 for both
    localparam int CHIP_M_W   = 18;
    localparam int VALUE_W    = $clog2(2 * 46341 * RANGE + 1) + 1;    // part of one finger over R chips
    localparam int PART_SUM_W = $clog2(8 * 46341 * RANGE + 1) + 1;    // part of four fingers

    // ==============================================================
    // Declarations
    // ==============================================================
    // job held per parity, since chips of two jobs are in flight
    logic                      job_id;
    logic [1:0]                info_head;
    logic [1:0]                info_tail;
    logic [1:0]                info_aligned_d;
    logic [1:0]                info_aligned_c;
    logic [INDEX_W-1:0]        info_index_d [2];
    logic [1:0]                info_index_c [2];
    logic                      job_clk;

    // start of a job
    logic signed [10:0]        start_rel;
    logic [CHIP_W-1:0]         start_pointer;
    logic [7:0]                start_position;
    logic [7:0]                start_mask;
    logic [8:0]                start_sf;
    logic [8:0]                data_lead;
    logic [8:0]                control_lead;
    logic [9:0]                data_first;
    logic [9:0]                control_first;
    logic [INDEX_W-1:0]        start_index_d;
    logic [1:0]                start_index_c;
    logic [63:0]               start_dec_d;
    logic [1:0]                start_dec_c;

    // issue
    logic                      issuing;
    logic                      cancel;
    logic                      first;
    logic [T_W-1:0]            chip;
    logic [CHIP_W-1:0]         pointer;
    logic [7:0]                position;
    logic                      parity;
    logic [7:0]                sf_mask;
    logic [9:0]                limit;
    logic [STATE_W-1:0]        code;
    logic [STATE_W-1:0]        shadow;
    logic [PARTS-1:0]          dec_d;
    logic [1:0]                dec_c;
    logic [PART_W-1:0]         part_d;
    logic                      part_c;
    logic                      data_boundary;
    logic                      control_boundary;
    logic                      chip_last;
    logic                      cancel_chip;
    logic [9:0]                range_chip;
    logic                      c1;
    logic                      c2;
    logic                      s_i;
    logic                      s_q;
    logic                      code_d;
    logic                      sign_a;

    // pipeline towards the data return, stages 0 to 3
    logic [3:0]                read_valid;
    logic [3:0]                write_valid;
    logic [ADDR_W-1:0]         addr_pipe [4];
    logic [2:0]                bank_pipe [4];
    logic [3:0]                pipe_job;
    logic [3:0]                pipe_si;
    logic [3:0]                pipe_sq;
    logic [3:0]                pipe_cd;
    logic [3:0]                pipe_d_end;
    logic [3:0]                pipe_d_boundary;
    logic [3:0]                pipe_d_zero;
    logic [3:0]                pipe_c_end;
    logic [3:0]                pipe_c_boundary;
    logic [3:0]                pipe_c_zero;
    logic [3:0]                pipe_last;
    logic [PART_W-1:0]         pipe_part_d [4];
    logic [3:0]                pipe_part_c;
    logic [2:0]                pipe_kappa;
    logic [2:0]                pipe_sigma;
    logic [2:0]                pipe_turn;

    // regeneration and subtract
    logic signed [REGEN_W-1:0] regen_q [4];
    logic [3:0]                regen_neg;
    logic signed [PRE_W-1:0]   regen_v [4];
    logic [3:0]                regen_s;
    logic [WORD_W-1:0]         base;

    // ==============================================================
    // Job registers
    // ==============================================================
    // A job starts on every lane at once. Its per-job values sit in the
    // half of the parity pair that the job takes, so the chips of the
    // job before, still in the pipeline, keep theirs.
    assign start_rel      = 11'($signed(job_base)) + 11'sd0 + 11'(START);
    assign start_pointer  = {window_slot, 9'd0} + CHIP_W'(start_rel) + CHIP_W'(job_delay);
    assign start_position = 8'(start_rel) - job_phase;
    assign start_mask     = 8'((9'd8 << job_sf_sel) - 9'd1);
    assign start_sf       = 9'd8 << job_sf_sel;

    // Symbol of the first chip: the first symbol decided in a window
    // ends lead chips into it, lead being the symbol length when a
    // symbol begins at chip 0.
    assign data_lead      = ((job_phase & start_mask) == 8'd0) ? start_sf : {1'b0, job_phase & start_mask};
    assign control_lead   = (job_phase == 8'd0) ? 9'd256 : {1'b0, job_phase};
    assign data_first     = 10'(START) + 10'(start_sf) - 10'(data_lead);
    assign control_first  = 10'(START) + 10'd256 - 10'(control_lead);
    assign start_index_d  = INDEX_W'(data_first >> (3 + job_sf_sel));
    assign start_index_c  = 2'(control_first >> 8);

    // Decisions of the symbols the range touches, from a cancel step that
    // starts on a symbol boundary
    assign start_dec_d    = dec_data >> (START >> (3 + job_sf_sel));
    assign start_dec_c    = (START >= 256) ? {1'b0, dec_control[1]} : dec_control;

    sic_clock_gate u_job_gate (
        .clk         (clk),
        .enable      (job_start | state_load),
        .test_enable (scan_en),
        .gclk        (job_clk)
    );

    always_ff @(posedge job_clk) begin
        if (state_load) begin
            shadow <= state_next;
        end
        if (job_start) begin
            info_head[~job_id]      <= job_head;
            info_tail[~job_id]      <= job_tail;
            info_aligned_d[~job_id] <= (start_position & start_mask) == 8'd0;
            info_aligned_c[~job_id] <= start_position == 8'd0;
            info_index_d[~job_id]   <= start_index_d;
            info_index_c[~job_id]   <= start_index_c;
        end
    end

    // ==============================================================
    // Issue
    // ==============================================================
    assign data_boundary    = (position & sf_mask) == sf_mask;
    assign control_boundary = position == 8'hff;
    assign chip_last        = chip == T_W'(LENGTH - 1);
    assign range_chip       = 10'(START) + 10'(chip);
    assign cancel_chip      = range_chip < limit;

    // Scrambling code of the chip held in the state registers. An odd
    // chip takes c2 of the even chip before it, which is the state
    // shifted by one place. A frame start, where code_restart loads the
    // frame's first state, is always an even chip, so this holds there too.
    assign c1  = code[0] ^ code[CODE_W];
    assign c2  = parity ? (code[3] ^ code[6] ^ code[17] ^ code[CODE_W+3] ^ code[CODE_W+5] ^ code[CODE_W+16])
                        : (code[4] ^ code[7] ^ code[18] ^ code[CODE_W+4] ^ code[CODE_W+6] ^ code[CODE_W+17]);
    assign s_i = c1;
    assign s_q = c1 ^ parity ^ c2;

    assign code_d = position[1];
    assign sign_a = dec_d[0] ^ code_d;

    // The running code states of the next window: the despread state
    // at its first DPCCH boundary in a first window, and the cancel
    // state 256 chips into a first window's cancel range.
    assign state   = code;
    assign capture = issuing & (cancel ? (range_chip == 10'd256)
                                       : (first & (position == 8'd0) & (range_chip < 10'd256)));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issuing <= 1'b0;
            job_id  <= 1'b0;
        end else if (clear) begin
            issuing <= 1'b0;
            job_id  <= 1'b0;
        end else begin
            if (job_start) begin
                issuing <= 1'b1;
                job_id  <= ~job_id;
            end else if (issuing && chip_last) begin
                issuing <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (job_start) begin
            cancel   <= job_cancel;
            first    <= job_first;
            chip     <= '0;
            pointer  <= start_pointer;
            position <= start_position;
            parity   <= start_rel[0];
            sf_mask  <= start_mask;
            limit    <= job_limit;
            code     <= shadow;
            dec_d    <= PARTS'(start_dec_d);
            dec_c    <= start_dec_c;
            part_d   <= '0;
            part_c   <= 1'b0;
        end else if (issuing) begin
            chip     <= chip + T_W'(1);
            pointer  <= pointer + CHIP_W'(1);
            position <= position + 8'd1;
            parity   <= ~parity;
            code     <= code_restart ? frame_start(code_number) : advance(code, 1);
            if (data_boundary) begin
                dec_d  <= dec_d >> 1;
                part_d <= part_d + PART_W'(1);
            end
            if (control_boundary) begin
                dec_c  <= dec_c >> 1;
                part_c <= 1'b1;
            end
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
            read_valid[0]  <= issuing & (~cancel | cancel_chip);
            write_valid[0] <= issuing & cancel & cancel_chip;
            for (int s = 1; s < 4; s++) begin
                read_valid[s]  <= read_valid[s-1];
                write_valid[s] <= write_valid[s-1];
            end
        end
    end

    always_ff @(posedge clk) begin
        addr_pipe[0]       <= pointer[CHIP_W-1:3];
        bank_pipe[0]       <= pointer[2:0];
        pipe_job[0]        <= job_id;
        pipe_si[0]         <= s_i;
        pipe_sq[0]         <= s_q;
        pipe_cd[0]         <= code_d;
        pipe_d_end[0]      <= data_boundary | chip_last;
        pipe_d_boundary[0] <= data_boundary;
        pipe_d_zero[0]     <= (chip == '0) | ((position & sf_mask) == 8'd0);
        pipe_c_end[0]      <= control_boundary | chip_last;
        pipe_c_boundary[0] <= control_boundary;
        pipe_c_zero[0]     <= (chip == '0) | (position == 8'd0);
        pipe_last[0]       <= chip_last;
        pipe_part_d[0]     <= part_d;
        pipe_part_c[0]     <= part_c;
        pipe_kappa[0]      <= sign_a ^ dec_c[0];
        pipe_sigma[0]      <= s_i ^ sign_a;
        pipe_turn[0]       <= s_i ^ s_q;
        for (int s = 1; s < 4; s++) begin
            addr_pipe[s]       <= addr_pipe[s-1];
            bank_pipe[s]       <= bank_pipe[s-1];
            pipe_job[s]        <= pipe_job[s-1];
            pipe_si[s]         <= pipe_si[s-1];
            pipe_sq[s]         <= pipe_sq[s-1];
            pipe_cd[s]         <= pipe_cd[s-1];
            pipe_d_end[s]      <= pipe_d_end[s-1];
            pipe_d_boundary[s] <= pipe_d_boundary[s-1];
            pipe_d_zero[s]     <= pipe_d_zero[s-1];
            pipe_c_end[s]      <= pipe_c_end[s-1];
            pipe_c_boundary[s] <= pipe_c_boundary[s-1];
            pipe_c_zero[s]     <= pipe_c_zero[s-1];
            pipe_last[s]       <= pipe_last[s-1];
            pipe_part_d[s]     <= pipe_part_d[s-1];
            pipe_part_c[s]     <= pipe_part_c[s-1];
        end
        pipe_kappa[2:1] <= pipe_kappa[1:0];
        pipe_sigma[2:1] <= pipe_sigma[1:0];
        pipe_turn[2:1]  <= pipe_turn[1:0];
    end

    assign rd_valid = read_valid[0];
    assign rd_bank  = bank_pipe[0];
    assign rd_addr  = addr_pipe[0];
    assign valid_2  = write_valid[2];
    assign bank_2   = bank_pipe[2];
    assign addr_2   = addr_pipe[2];
    assign valid_3  = write_valid[3];
    assign bank_3   = bank_pipe[3];
    assign addr_3   = addr_pipe[3];

    // ==============================================================
    // Regeneration, stage 3
    // ==============================================================
    // With t = sI sQ, k = a b and s = sI a, the chip is eI = s X and
    // eQ = s Y for t = +1, and eI = s Y, eQ = -s X for t = -1, where
    // X = A2 - k B1 and Y = A1 + k B2 are products of the job. The
    // rounding (s v + 16) >>> 5 equals s ((v + 15 + [s > 0]) >>> 5), so
    // the sign is kept apart and applied in the subtraction.
    always_comb begin
        for (int a = 0; a < 2; a++) begin
            logic signed [PRE_W-1:0] x;
            logic signed [PRE_W-1:0] y;
            x              = $signed(regen_products[PRE_W*(4*a + (pipe_kappa[2] ? 1 : 0)) +: PRE_W]);
            y              = $signed(regen_products[PRE_W*(4*a + (pipe_kappa[2] ? 3 : 2)) +: PRE_W]);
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
        wr_bank <= bank_pipe[3];
        for (int i = 0; i < 4; i++) begin
            wr_data[8*i +: 8] <= subtract(base[8*i +: 8], regen_q[i], regen_neg[i]);
        end
    end

    // ==============================================================
    // Despread, stage 4: P and Q of each antenna
    // ==============================================================
    // The tap weights every chip, which keeps the products at 8 by 8
    // bits: with P = hI rI + hQ rQ and Q = hI rQ - hQ rI of an antenna,
    // a chip adds cd (sI P + sQ Q) to mD and sI Q - sQ P to mC. Each
    // antenna's P and Q are at most |h| |r| <= 32,768 in magnitude.
    logic                      y_valid;
    logic                      y_job;
    logic                      y_si;
    logic                      y_sq;
    logic                      y_cd;
    logic                      y_d_end;
    logic                      y_d_boundary;
    logic                      y_d_zero;
    logic                      y_c_end;
    logic                      y_c_boundary;
    logic                      y_c_zero;
    logic                      y_last;
    logic [PART_W-1:0]         y_part_d;
    logic                      y_part_c;
    logic signed [16:0]        y_p [2];
    logic signed [16:0]        y_q [2];
    logic                      y_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            y_valid <= 1'b0;
        end else begin
            y_valid <= read_valid[3] & ~write_valid[3] & ~clear;
        end
    end

    sic_clock_gate u_y_gate (
        .clk         (clk),
        .enable      (read_valid[3] & ~write_valid[3]),
        .test_enable (scan_en),
        .gclk        (y_clk)
    );

    always_ff @(posedge y_clk) begin
        for (int a = 0; a < 2; a++) begin
            logic signed [7:0]  r_i;
            logic signed [7:0]  r_q;
            logic signed [7:0]  h_i;
            logic signed [7:0]  h_q;
            logic signed [15:0] product_ii;
            logic signed [15:0] product_qq;
            logic signed [15:0] product_iq;
            logic signed [15:0] product_qi;
            r_i = $signed(rd_data[16*a +: 8]);
            r_q = $signed(rd_data[16*a+8 +: 8]);
            h_i = $signed(weight_tap[16*a +: 8]);
            h_q = $signed(weight_tap[16*a+8 +: 8]);
            product_ii = h_i * r_i;
            product_qq = h_q * r_q;
            product_iq = h_i * r_q;
            product_qi = h_q * r_i;
            y_p[a] <= 17'(product_ii) + 17'(product_qq);
            y_q[a] <= 17'(product_iq) - 17'(product_qi);
        end
        y_job        <= pipe_job[3];
        y_si         <= pipe_si[3];
        y_sq         <= pipe_sq[3];
        y_cd         <= pipe_cd[3];
        y_d_end      <= pipe_d_end[3];
        y_d_boundary <= pipe_d_boundary[3];
        y_d_zero     <= pipe_d_zero[3];
        y_c_end      <= pipe_c_end[3];
        y_c_boundary <= pipe_c_boundary[3];
        y_c_zero     <= pipe_c_zero[3];
        y_last       <= pipe_last[3];
        y_part_d     <= pipe_part_d[3];
        y_part_c     <= pipe_part_c[3];
    end

    // ==============================================================
    // Despread, stage 5: P and Q over both antennas
    // ==============================================================
    logic                        p_valid;
    logic                        p_job;
    logic                        p_si;
    logic                        p_sq;
    logic                        p_cd;
    logic                        p_d_end;
    logic                        p_d_boundary;
    logic                        p_d_zero;
    logic                        p_c_end;
    logic                        p_c_boundary;
    logic                        p_c_zero;
    logic                        p_last;
    logic [PART_W-1:0]           p_part_d;
    logic                        p_part_c;
    logic signed [CHIP_M_W-1:0]  p_sum;
    logic signed [CHIP_M_W-1:0]  q_sum;
    logic                        p_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p_valid <= 1'b0;
        end else begin
            p_valid <= y_valid & ~clear;
        end
    end

    sic_clock_gate u_p_gate (
        .clk         (clk),
        .enable      (y_valid),
        .test_enable (scan_en),
        .gclk        (p_clk)
    );

    always_ff @(posedge p_clk) begin
        p_sum        <= CHIP_M_W'(y_p[0]) + CHIP_M_W'(y_p[1]);
        q_sum        <= CHIP_M_W'(y_q[0]) + CHIP_M_W'(y_q[1]);
        p_job        <= y_job;
        p_si         <= y_si;
        p_sq         <= y_sq;
        p_cd         <= y_cd;
        p_d_end      <= y_d_end;
        p_d_boundary <= y_d_boundary;
        p_d_zero     <= y_d_zero;
        p_c_end      <= y_c_end;
        p_c_boundary <= y_c_boundary;
        p_c_zero     <= y_c_zero;
        p_last       <= y_last;
        p_part_d     <= y_part_d;
        p_part_c     <= y_part_c;
    end

    // ==============================================================
    // Despread, stage 6: weighted chip
    // ==============================================================
    logic                        m_valid;
    logic                        m_job;
    logic                        m_d_end;
    logic                        m_d_boundary;
    logic                        m_d_zero;
    logic                        m_c_end;
    logic                        m_c_boundary;
    logic                        m_c_zero;
    logic                        m_last;
    logic [PART_W-1:0]           m_part_d;
    logic                        m_part_c;
    logic signed [CHIP_M_W-1:0]  m_value_d;
    logic signed [CHIP_M_W-1:0]  m_value_c;
    logic                        m_negate_d;
    logic                        m_negate_c;
    logic signed [CHIP_M_W-1:0]  sum_a;
    logic signed [CHIP_M_W-1:0]  sum_b;
    logic                        m_clk;

    // With A = P + Q and B = P - Q, sI P + sQ Q is A, B, -B or -A and
    // sI Q - sQ P is -B, A, -A or B for sI sQ = ++, +-, -+, --. The sign
    // is applied in the accumulation.
    assign sum_a = p_sum + q_sum;
    assign sum_b = p_sum - q_sum;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_valid <= 1'b0;
        end else begin
            m_valid <= p_valid & ~clear;
        end
    end

    sic_clock_gate u_m_gate (
        .clk         (clk),
        .enable      (p_valid),
        .test_enable (scan_en),
        .gclk        (m_clk)
    );

    always_ff @(posedge m_clk) begin
        m_value_d    <= (p_si == p_sq) ? sum_a : sum_b;
        m_negate_d   <= p_si ^ p_cd;
        m_value_c    <= (p_si == p_sq) ? sum_b : sum_a;
        m_negate_c   <= (p_si == p_sq) ? ~p_si : p_si;
        m_job        <= p_job;
        m_d_end      <= p_d_end;
        m_d_boundary <= p_d_boundary;
        m_d_zero     <= p_d_zero;
        m_c_end      <= p_c_end;
        m_c_boundary <= p_c_boundary;
        m_c_zero     <= p_c_zero;
        m_last       <= p_last;
        m_part_d     <= p_part_d;
        m_part_c     <= p_part_c;
    end

    // ==============================================================
    // Despread, stage 7: sums of the symbol parts
    // ==============================================================
    logic signed [VALUE_W-1:0] acc_d;
    logic signed [VALUE_W-1:0] acc_c;
    logic signed [VALUE_W-1:0] acc_d_next;
    logic signed [VALUE_W-1:0] acc_c_next;
    logic                      w_d_valid;
    logic                      w_c_valid;
    logic signed [VALUE_W-1:0] w_md;
    logic signed [VALUE_W-1:0] w_mc;
    logic                      w_job;
    logic                      w_d_boundary;
    logic                      w_c_boundary;
    logic                      w_last;
    logic [PART_W-1:0]         w_part_d;
    logic                      w_part_c;
    logic                      acc_clk;

    assign acc_d_next = (m_d_zero ? VALUE_W'(0) : acc_d) + (VALUE_W'(m_value_d) ^ {VALUE_W{m_negate_d}})
                      + VALUE_W'(m_negate_d);
    assign acc_c_next = (m_c_zero ? VALUE_W'(0) : acc_c) + (VALUE_W'(m_value_c) ^ {VALUE_W{m_negate_c}})
                      + VALUE_W'(m_negate_c);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            w_d_valid <= 1'b0;
            w_c_valid <= 1'b0;
        end else if (clear) begin
            w_d_valid <= 1'b0;
            w_c_valid <= 1'b0;
        end else begin
            w_d_valid <= m_valid & m_d_end;
            w_c_valid <= m_valid & m_c_end;
        end
    end

    sic_clock_gate u_acc_gate (
        .clk         (clk),
        .enable      (m_valid),
        .test_enable (scan_en),
        .gclk        (acc_clk)
    );

    always_ff @(posedge acc_clk) begin
        acc_d <= acc_d_next;
        acc_c <= acc_c_next;
        if (m_d_end) begin
            w_md <= acc_d_next;
        end
        if (m_c_end) begin
            w_mc <= acc_c_next;
        end
        w_job        <= m_job;
        w_d_boundary <= m_d_boundary;
        w_c_boundary <= m_c_boundary;
        w_last       <= m_last;
        w_part_d     <= m_part_d;
        w_part_c     <= m_part_c;
    end

    // ==============================================================
    // Part registers over a user's fingers
    // ==============================================================
    // A user's fingers follow one another on the same range, so part k
    // is the same symbol for each of them. The first finger starts the
    // part, the last hands it on: a symbol within the range goes to the
    // combiner at once, the parts at both range ends wait for its walk.
    logic signed [PART_SUM_W-1:0] parts_d [PARTS];
    logic signed [PART_SUM_W-1:0] parts_c [2];
    logic signed [PART_SUM_W-1:0] stored_d;
    logic signed [PART_SUM_W-1:0] value_d;
    logic signed [PART_SUM_W-1:0] value_c;
    logic signed [PART_SUM_W-1:0] head_d;
    logic signed [PART_SUM_W-1:0] tail_d;
    logic signed [PART_SUM_W-1:0] head_c;
    logic signed [PART_SUM_W-1:0] tail_c;
    logic signed [PART_SUM_W-1:0] part_sum;
    logic                         head_end_d;
    logic                         head_end_c;
    logic                         done_d;
    logic                         done_c;
    logic                         part_clk;

    // Read of part w_part_d, zero past the last part
    always_comb begin
        stored_d = '0;
        for (int k = 0; k < PARTS; k++) begin
            if (w_part_d == PART_W'(k)) begin
                stored_d = parts_d[k];
            end
        end
    end

    assign value_d = (info_head[w_job] ? PART_SUM_W'(0) : stored_d) + PART_SUM_W'(w_md);
    assign value_c = (info_head[w_job] ? PART_SUM_W'(0) : parts_c[w_part_c]) + PART_SUM_W'(w_mc);
    assign done_d  = w_d_valid & info_tail[w_job];
    assign done_c  = w_c_valid & info_tail[w_job];

    sic_clock_gate u_part_gate (
        .clk         (clk),
        .enable      (w_d_valid | w_c_valid),
        .test_enable (scan_en),
        .gclk        (part_clk)
    );

    always_ff @(posedge part_clk) begin
        if (w_d_valid) begin
            parts_d[w_part_d] <= value_d;
            if (w_part_d == '0) begin
                head_end_d <= w_d_boundary;
            end
        end
        if (w_c_valid) begin
            parts_c[w_part_c] <= value_c;
            if (!w_part_c) begin
                head_end_c <= w_c_boundary;
            end
        end

        // Range end of the last finger
        if (done_d && w_last) begin
            tail_d        <= value_d;
            head_d        <= (w_part_d == '0) ? value_d : parts_d[0];
            edge_index_d  <= info_index_d[w_job];
            edge_parity   <= w_job;
            edge_flags[0] <= ~info_aligned_d[w_job];
            edge_flags[1] <= (w_part_d == '0) ? w_d_boundary : head_end_d;
            edge_flags[2] <= ~w_d_boundary & ((w_part_d != '0) | info_aligned_d[w_job]);
        end
        if (done_c && w_last) begin
            tail_c        <= value_c;
            head_c        <= !w_part_c ? value_c : parts_c[0];
            edge_index_c  <= info_index_c[w_job];
            edge_flags[3] <= ~info_aligned_c[w_job];
            edge_flags[4] <= !w_part_c ? w_c_boundary : head_end_c;
            edge_flags[5] <= ~w_c_boundary & (w_part_c | info_aligned_c[w_job]);
        end

        // Symbols within the range
        part_parity <= w_job;
        part_index  <= info_index_d[w_job] + INDEX_W'(w_part_d);
        part_sum    <= value_d;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            part_valid <= 1'b0;
            edge_valid <= 1'b0;
        end else if (clear) begin
            part_valid <= 1'b0;
            edge_valid <= 1'b0;
        end else begin
            part_valid <= done_d & w_d_boundary & ((w_part_d != '0) | info_aligned_d[w_job]);
            edge_valid <= done_d & w_last;
        end
    end

    assign edge_head_d = SUM_W'(head_d);
    assign edge_tail_d = SUM_W'(tail_d);
    assign edge_head_c = SUM_W'(head_c);
    assign edge_tail_c = SUM_W'(tail_c);
    assign part_value  = SUM_W'(part_sum);

    assign idle = ~issuing & ~(|read_valid) & ~(|write_valid) & ~wr_valid & ~y_valid & ~p_valid & ~m_valid
                & ~w_d_valid & ~w_c_valid & ~part_valid & ~edge_valid;

    // ==============================================================
    // Checks
    // ==============================================================
    a_job_end: assert property (@(posedge clk) disable iff (clear)
        job_start |-> (!issuing || chip == T_W'(RANGE - 1)))
        else $error("lane %0d: job started at chip %0d of the one before", INDEX, chip);

    a_parts: assert property (@(posedge clk) disable iff (clear)
        issuing |-> 32'(part_d) < PARTS)
        else $error("lane %0d: more symbol parts than registers", INDEX);

    a_dpcch_parts: assert property (@(posedge clk) disable iff (clear)
        (issuing && part_c) |-> !control_boundary)
        else $error("lane %0d: third DPCCH part in one range", INDEX);

    // The walk reads the range ends one lane a cycle after edge_valid
    for (genvar k = 1; k <= LANES + 3; k++) begin : g_edge_hold
        a_edge_hold: assert property (@(posedge clk) disable iff (clear)
            $past(edge_valid, k) |-> !(done_d && w_last))
            else $error("lane %0d: range ends overwritten before the walk took them", INDEX);
    end

    a_edge_taken: assert property (@(posedge clk) disable iff (clear)
        (done_d && w_last) |-> (done_c && w_last))
        else $error("lane %0d: DPDCH and DPCCH range ends apart", INDEX);

endmodule
