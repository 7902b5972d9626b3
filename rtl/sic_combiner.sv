// ------------------------------------------------------------------
// sic_combiner.sv   Finger combining, decisions and edge sums
// ------------------------------------------------------------------

module sic_combiner
    import sic_pkg::ADDR_W, sic_pkg::WORD_W, sic_pkg::USER_W, sic_pkg::LANE_W,
           sic_pkg::METRIC_W, sic_pkg::SUM_W;
#(
    parameter int LANES = sic_pkg::LANES
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      clear,
    input  logic                      scan_en,

    // group set-up
    input  logic                      slot_load,
    input  logic [LANE_W-1:0]         slot_index,
    input  logic [USER_W-1:0]         slot_user,
    input  logic [1:0]                slot_fingers,
    input  logic [2:0]                slot_sf_sel,
    input  logic [7:0]                slot_offset,
    input  logic                      slot_first,
    input  logic                      finish,
    input  logic [LANES-1:0]          lanes_quiet,
    input  logic                      pair,
    output logic                      busy,
    output logic                      decided,

    // passes
    input  logic [8:3]                pass_cycle,

    // lanes
    input  logic [LANES-1:0]          dpdch_valid,
    input  logic [LANES*METRIC_W-1:0] dpdch_metric,
    input  logic [LANES-1:0]          dpdch_odd,
    input  logic [LANES-1:0]          dpdch_edge,
    output logic [LANES-1:0]          dpdch_taken,
    input  logic [LANES-1:0]          dpcch_valid,
    input  logic [LANES*METRIC_W-1:0] dpcch_metric,
    input  logic [LANES-1:0]          dpcch_edge,
    output logic [LANES-1:0]          dpcch_taken,
    input  logic [LANES*LANE_W-1:0]   lane_slot,
    input  logic [LANES*3-1:0]        lane_offset,
    output logic [LANES-1:0]          dec_data,
    output logic [LANES-1:0]          dec_control,

    // symbol store
    output logic                      store_en,
    output logic                      store_we,
    output logic [1:0]                store_mem,
    output logic [ADDR_W-1:0]         store_addr,
    output logic [WORD_W-1:0]         store_wdata,
    input  logic [WORD_W-1:0]         store_rdata
);

    // One slot per value of the lanes' slot field
    localparam int SLOTS = 1 << LANE_W;

    // Store layout of one pair: DPDCH word k of user u in memory k[3] at
    // {u, k[2:0]}; per-user words at {region, u} as below.
    localparam logic [2:0] REGION_A = 3'b101;   // header and DPCCH (memory 0), DPCCH sum (memory 1)
    localparam logic [2:0] REGION_B = 3'b110;   // DPDCH sum (memory 0), edge decisions (memory 1)

    // ==============================================================
    // Slot table
    // ==============================================================
    logic [SLOTS-1:0]        slot_valid;
    logic [USER_W-1:0]       user     [SLOTS];
    logic [1:0]              fingers  [SLOTS];
    logic [2:0]              sf_sel   [SLOTS];
    logic [7:0]              phase    [SLOTS];
    logic [SLOTS-1:0]        first;
    logic [6:0]              range    [SLOTS];
    logic [4:0]              edge_in  [SLOTS];
    logic                    table_clk;
    logic                    finish_done;
    logic                    flush_next_slot;

    // Per-slot combining state
    logic signed [SUM_W-1:0] acc_d [SLOTS][2];
    logic [1:0]              cnt_d [SLOTS][2];
    logic signed [SUM_W-1:0] acc_c [SLOTS];
    logic [1:0]              cnt_c [SLOTS];
    logic [SLOTS-1:0]        edge_odd;
    logic [6:0]              count_d  [SLOTS];
    logic [23:0]             word_buf [SLOTS];
    logic [95:0]             hard     [SLOTS];
    logic [SLOTS-1:0]        hard_clk;
    logic [SLOTS-1:0]        hard_enable;
    logic [1:0]              count_c  [SLOTS];
    logic [15:0]             soft_c   [SLOTS];
    logic [1:0]              cvec     [SLOTS];
    logic                    state_clk;
    logic                    state_enable;

    // ==============================================================
    // Slot parameters
    // ==============================================================
    // The cancel pass covers range DPDCH symbols. The first edge_in of
    // them were decided in the window before.
    function automatic logic [6:0] symbols(input logic [8:0] chips, input logic [2:0] sf);
        return 7'((chips >> 3) >> sf);
    endfunction

    function automatic logic [7:0] sf_mask(input logic [2:0] sf);
        return 8'((9'd8 << sf) - 9'd1);
    endfunction

    sic_clock_gate u_table_gate (
        .clk         (clk),
        .enable      (slot_load),
        .test_enable (scan_en),
        .gclk        (table_clk)
    );

    always_ff @(posedge table_clk) begin
        user[slot_index]    <= slot_user;
        fingers[slot_index] <= slot_fingers;
        sf_sel[slot_index]  <= slot_sf_sel;
        phase[slot_index]   <= slot_offset;
        first[slot_index]   <= slot_first;
        if (slot_first && slot_offset != 8'd0) begin
            range[slot_index] <= symbols(9'd256, slot_sf_sel);
        end else begin
            range[slot_index] <= symbols(9'd511, slot_sf_sel) + 7'd1;
        end
        if (slot_first || slot_offset == 8'd0) begin
            edge_in[slot_index] <= 5'd0;
        end else begin
            edge_in[slot_index] <= 5'(symbols(9'd256 - {1'b0, slot_offset}, slot_sf_sel));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_valid <= '0;
        end else if (clear) begin
            slot_valid <= '0;
        end else if (slot_load) begin
            slot_valid[slot_index] <= 1'b1;
        end else if (finish_done) begin
            slot_valid <= '0;
        end
    end

    // ==============================================================
    // Preload of the window before
    // ==============================================================
    // Straddling symbols continue from the sums kept at the end of the
    // window before, and the cancel pass starts with its last decisions.
    // Each slot reads its three words as soon as the scheduler has
    // loaded it, while the next user's record is still being read.
    logic              loading;
    logic [LANE_W-1:0] load_slot_index;
    logic [1:0]        load_item;
    logic [2:0]        load_ret_valid;
    logic [LANE_W-1:0] load_ret_slot [3];
    logic [1:0]        load_ret_item [3];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loading         <= 1'b0;
            load_slot_index <= '0;
            load_item       <= '0;
            load_ret_valid  <= '0;
        end else if (clear) begin
            loading         <= 1'b0;
            load_slot_index <= '0;
            load_item       <= '0;
            load_ret_valid  <= '0;
        end else begin
            if (slot_load) begin
                loading         <= ~slot_first;
                load_slot_index <= slot_index;
                load_item       <= '0;
            end else if (loading) begin
                if (load_item == 2'd2) begin
                    loading <= 1'b0;
                end
                load_item <= load_item + 2'd1;
            end
            load_ret_valid <= {load_ret_valid[1:0], loading};
        end
    end

    always_ff @(posedge clk) begin
        load_ret_slot[0] <= load_slot_index;
        load_ret_item[0] <= load_item;
        for (int s = 1; s < 3; s++) begin
            load_ret_slot[s] <= load_ret_slot[s-1];
            load_ret_item[s] <= load_ret_item[s-1];
        end
    end

    // ==============================================================
    // DPDCH combining
    // ==============================================================
    // Each lane is visited once in eight cycles, and a lane delivers at
    // most one DPDCH metric in eight, so a metric always waits less than
    // one visit. Fingers of a user can deliver two symbols interleaved,
    // so each slot sums even and odd symbols apart.
    logic [2:0] visit;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            visit <= '0;
        end else begin
            visit <= visit + 3'd1;
        end
    end

    always_comb begin
        dpdch_taken = '0;
        dpcch_taken = '0;
        for (int l = 0; l < LANES; l++) begin
            if (visit == 3'(l)) begin
                dpdch_taken[l] = dpdch_valid[l];
                dpcch_taken[l] = dpcch_valid[l];
            end
        end
    end

    logic                       d1_valid;
    logic signed [METRIC_W-1:0] d1_metric;
    logic [LANE_W-1:0]          d1_slot;
    logic                       d1_odd;
    logic                       d1_edge;
    logic                       c1_valid;
    logic signed [METRIC_W-1:0] c1_metric;
    logic [LANE_W-1:0]          c1_slot;
    logic                       c1_edge;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            d1_valid <= 1'b0;
            c1_valid <= 1'b0;
        end else begin
            d1_valid <= |dpdch_taken & ~clear;
            c1_valid <= |dpcch_taken & ~clear;
        end
    end

    always_ff @(posedge clk) begin
        for (int l = 0; l < LANES; l++) begin
            if (visit == 3'(l)) begin
                d1_metric <= $signed(dpdch_metric[l*METRIC_W +: METRIC_W]);
                d1_slot   <= lane_slot[l*LANE_W +: LANE_W];
                d1_odd    <= dpdch_odd[l];
                d1_edge   <= dpdch_edge[l];
                c1_metric <= $signed(dpcch_metric[l*METRIC_W +: METRIC_W]);
                c1_slot   <= lane_slot[l*LANE_W +: LANE_W];
                c1_edge   <= dpcch_edge[l];
            end
        end
    end

    // Stage 2: sum, and completion when every finger has added
    logic signed [SUM_W-1:0] d2_sum;
    logic                    d2_done;
    logic signed [SUM_W-1:0] c2_sum;
    logic                    c2_done;

    assign d2_sum  = acc_d[d1_slot][d1_odd] + SUM_W'(d1_metric);
    assign d2_done = cnt_d[d1_slot][d1_odd] == fingers[d1_slot];
    assign c2_sum  = acc_c[c1_slot] + SUM_W'(c1_metric);
    assign c2_done = cnt_c[c1_slot] == fingers[c1_slot];

    logic                    d3_valid;
    logic signed [SUM_W-1:0] d3_value;
    logic [LANE_W-1:0]       d3_slot;
    logic                    c3_valid;
    logic signed [SUM_W-1:0] c3_value;
    logic [LANE_W-1:0]       c3_slot;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            d3_valid <= 1'b0;
            c3_valid <= 1'b0;
        end else begin
            d3_valid <= d1_valid & d2_done & ~d1_edge & ~clear;
            c3_valid <= c1_valid & c2_done & ~c1_edge & ~clear;
        end
    end

    always_ff @(posedge clk) begin
        d3_value <= d2_sum;
        d3_slot  <= d1_slot;
        c3_value <= c2_sum;
        c3_slot  <= c1_slot;
    end

    // ==============================================================
    // Stage 3: decisions
    // ==============================================================
    function automatic logic [7:0] soft_symbol(input logic signed [SUM_W-1:0] metric, input logic [4:0] shift);
        logic signed [SUM_W-1:0] scaled;
        scaled = metric >>> shift;
        if (scaled > 32'sd127) begin
            return 8'h7f;
        end else if (scaled < -32'sd128) begin
            return 8'h80;
        end else begin
            return scaled[7:0];
        end
    endfunction

    logic [7:0] d3_soft;
    logic [7:0] c3_soft;
    logic       d3_hard;
    logic       c3_hard;
    logic [5:0] d3_count;

    assign d3_soft  = soft_symbol(d3_value, 5'd11 + 5'(sf_sel[d3_slot]));
    assign c3_soft  = soft_symbol(c3_value, 5'd16);
    assign d3_hard  = d3_value[SUM_W-1];
    assign c3_hard  = c3_value[SUM_W-1];
    assign d3_count = count_d[d3_slot][5:0];

    // ==============================================================
    // Slot state
    // ==============================================================
    // The sums of a slot sit behind clock gates of their own, since
    // they change only with the slot's own metrics.
    for (genvar j = 0; j < SLOTS; j++) begin : g_sums
        logic                    load_here;
        logic                    preload_d;
        logic                    preload_c;
        logic [1:0]              data_here;
        logic                    control_here;
        logic [1:0]              data_enable;
        logic                    control_enable;
        logic [1:0]              data_clk;
        logic                    control_clk;
        logic signed [SUM_W-1:0] sum_even;
        logic signed [SUM_W-1:0] sum_odd;
        logic signed [SUM_W-1:0] sum_control;

        assign load_here      = slot_load & (slot_index == 3'(j));
        assign preload_d      = load_ret_valid[2] & (load_ret_slot[2] == 3'(j)) & (load_ret_item[2] == 2'd0)
                              & ((phase[j] & sf_mask(sf_sel[j])) != 8'd0);
        assign preload_c      = load_ret_valid[2] & (load_ret_slot[2] == 3'(j)) & (load_ret_item[2] == 2'd1)
                              & (phase[j] != 8'd0);
        assign data_here[0]   = d1_valid & (d1_slot == 3'(j)) & ~d1_odd;
        assign data_here[1]   = d1_valid & (d1_slot == 3'(j)) & d1_odd;
        assign control_here   = c1_valid & (c1_slot == 3'(j));
        assign data_enable[0] = load_here | preload_d | data_here[0];
        assign data_enable[1] = load_here | data_here[1];
        assign control_enable = load_here | preload_c | control_here;

        for (genvar p = 0; p < 2; p++) begin : g_parity
            sic_clock_gate u_data_gate (
                .clk         (clk),
                .enable      (data_enable[p]),
                .test_enable (scan_en),
                .gclk        (data_clk[p])
            );
        end

        sic_clock_gate u_control_gate (
            .clk         (clk),
            .enable      (control_enable),
            .test_enable (scan_en),
            .gclk        (control_clk)
        );

        // A completed symbol leaves its sum at 0, except the partial sum
        // at the window end, which stays for the flush.
        always_ff @(posedge data_clk[0]) begin
            if (load_here || (data_here[0] && d2_done && !d1_edge)) begin
                sum_even <= '0;
            end else if (preload_d) begin
                sum_even <= $signed(store_rdata);
            end else begin
                sum_even <= d2_sum;
            end
        end

        always_ff @(posedge data_clk[1]) begin
            if (load_here || (d2_done && !d1_edge)) begin
                sum_odd <= '0;
            end else begin
                sum_odd <= d2_sum;
            end
        end

        always_ff @(posedge control_clk) begin
            if (load_here || (control_here && c2_done && !c1_edge)) begin
                sum_control <= '0;
            end else if (preload_c) begin
                sum_control <= $signed(store_rdata);
            end else begin
                sum_control <= c2_sum;
            end
        end

        assign acc_d[j][0] = sum_even;
        assign acc_d[j][1] = sum_odd;
        assign acc_c[j]    = sum_control;
    end

    assign state_enable = slot_load | d1_valid | c1_valid | d3_valid | c3_valid;

    sic_clock_gate u_state_gate (
        .clk         (clk),
        .enable      (state_enable),
        .test_enable (scan_en),
        .gclk        (state_clk)
    );

    always_ff @(posedge state_clk) begin
        for (int j = 0; j < SLOTS; j++) begin
            if (slot_load && slot_index == 3'(j)) begin
                cnt_d[j][0] <= '0;
                cnt_d[j][1] <= '0;
                cnt_c[j]    <= '0;
                count_d[j]  <= '0;
                count_c[j]  <= '0;
                soft_c[j]   <= '0;
            end

            // DPDCH sums
            if (d1_valid && d1_slot == 3'(j)) begin
                if (d2_done) begin
                    cnt_d[j][d1_odd] <= '0;
                end else begin
                    cnt_d[j][d1_odd] <= cnt_d[j][d1_odd] + 2'd1;
                end
                if (d2_done && d1_edge) begin
                    edge_odd[j] <= d1_odd;
                end
            end

            // DPCCH sums
            if (c1_valid && c1_slot == 3'(j)) begin
                if (c2_done) begin
                    cnt_c[j] <= '0;
                end else begin
                    cnt_c[j] <= cnt_c[j] + 2'd1;
                end
            end

            // DPDCH decisions
            if (d3_valid && d3_slot == 3'(j)) begin
                count_d[j] <= count_d[j] + 7'd1;
            end

            // DPCCH decisions
            if (c3_valid && c3_slot == 3'(j)) begin
                count_c[j] <= count_c[j] + 2'd1;
                if (count_c[j][0]) begin
                    soft_c[j][15:8] <= c3_soft;
                end else begin
                    soft_c[j][7:0]  <= c3_soft;
                end
                cvec[j][count_c[j][0]] <= c3_hard;
            end
        end
    end

    // ==============================================================
    // Hard decisions and soft symbol words
    // ==============================================================
    // Each slot shifts its DPDCH decisions in, newest at bit 0, behind
    // the edge decisions of the window before that the preload puts in
    // the low bits. The soft symbols shift into the word buffer a byte
    // at a time. Both registers move only on the slot's own events.
    logic [SLOTS-1:0] preload_hard;

    always_comb begin
        for (int j = 0; j < SLOTS; j++) begin
            preload_hard[j] = load_ret_valid[2] & (load_ret_slot[2] == 3'(j)) & (load_ret_item[2] == 2'd2);
            hard_enable[j]  = (d3_valid & (d3_slot == 3'(j))) | preload_hard[j];
        end
    end

    for (genvar j = 0; j < SLOTS; j++) begin : g_hard
        sic_clock_gate u_hard_gate (
            .clk         (clk),
            .enable      (hard_enable[j]),
            .test_enable (scan_en),
            .gclk        (hard_clk[j])
        );

        logic [95:0] bits;
        logic [23:0] bytes;

        always_ff @(posedge hard_clk[j]) begin
            if (preload_hard[j]) begin
                bits[31:0] <= store_rdata;
            end else begin
                bits  <= {bits[94:0], d3_hard};
                bytes <= {d3_soft, bytes[23:8]};
            end
        end

        assign hard[j]     = bits;
        assign word_buf[j] = bytes;
    end

    // ==============================================================
    // Decisions for the cancel pass
    // ==============================================================
    // A lane that starts d cycles late issues chip k when the head has
    // moved d chips on, so it reads the decision of its slot's head from
    // d cycles before.
    logic [SLOTS-1:0] head_d;
    logic [SLOTS-1:0] head_c;
    logic [7:0]       line_d [LANES];
    logic [7:0]       line_c [LANES];

    always_comb begin
        for (int j = 0; j < SLOTS; j++) begin
            logic [127:0] decisions;
            decisions = {32'd0, hard[j]};
            head_d[j] = decisions[7'(edge_in[j]) + count_d[j] - 7'd1 - 7'(pass_cycle[8:3] >> sf_sel[j])];
            head_c[j] = cvec[j][pass_cycle[8]];
        end
    end

    always_ff @(posedge clk) begin
        for (int l = 0; l < LANES; l++) begin
            line_d[l] <= {line_d[l][6:0], head_d[lane_slot[l*LANE_W +: LANE_W]]};
            line_c[l] <= {line_c[l][6:0], head_c[lane_slot[l*LANE_W +: LANE_W]]};
        end
    end

    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            dec_data[l]    = line_d[l][lane_offset[l*3 +: 3]];
            dec_control[l] = line_c[l][lane_offset[l*3 +: 3]];
        end
    end

    // ==============================================================
    // End of a despread pass
    // ==============================================================
    // The last partial DPDCH word, the header with the DPCCH symbols,
    // both edge sums and the edge decisions go to the store.
    logic              flushing;
    logic [LANE_W-1:0] flush_slot;
    logic [2:0]        flush_item;
    logic              flush_write;
    logic              flush_mem;
    logic [ADDR_W-1:0] flush_addr;
    logic [WORD_W-1:0] flush_data;

    assign flush_next_slot = flush_item == 3'd4;
    assign finish_done     = flushing & flush_next_slot
                           & ((flush_slot == 3'(SLOTS - 1)) | ~slot_valid[flush_slot + 3'd1]);

    // The flush waits for the partial sums of the last chips, which
    // the lanes deliver while the cancel pass already runs.
    logic finish_pending;
    logic settled;

    assign settled = (&lanes_quiet) & ~(|dpdch_valid) & ~(|dpcch_valid) & ~d1_valid & ~c1_valid
                   & ~d3_valid & ~c3_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            finish_pending <= 1'b0;
            flushing       <= 1'b0;
            flush_slot     <= '0;
            flush_item     <= '0;
        end else if (clear) begin
            finish_pending <= 1'b0;
            flushing       <= 1'b0;
            flush_slot     <= '0;
            flush_item     <= '0;
        end else if (finish) begin
            finish_pending <= 1'b1;
        end else if (finish_pending && settled) begin
            finish_pending <= 1'b0;
            flushing       <= slot_valid[0];
            flush_slot     <= '0;
            flush_item     <= '0;
        end else if (flushing) begin
            if (finish_done) begin
                flushing <= 1'b0;
            end
            if (flush_next_slot) begin
                flush_item <= '0;
                flush_slot <= flush_slot + 3'd1;
            end else begin
                flush_item <= flush_item + 3'd1;
            end
        end
    end

    always_comb begin
        logic [6:0] count;
        count       = count_d[flush_slot];
        flush_write = 1'b1;
        flush_mem   = 1'b0;
        flush_addr  = '0;
        flush_data  = '0;
        case (flush_item)
            3'd0: begin
                flush_write = count[1:0] != 2'd0;
                flush_mem   = count[5];
                flush_addr  = {user[flush_slot], count[4:2]};
                flush_data  = {8'd0, word_buf[flush_slot] >> {count[1:0] ^ 2'd3, 3'd0}};
            end
            3'd1: begin
                flush_mem   = 1'b0;
                flush_addr  = {REGION_A, user[flush_slot]};
                flush_data  = {6'd0, count_c[flush_slot], 1'b0, count, soft_c[flush_slot]};
            end
            3'd2: begin
                flush_mem   = 1'b0;
                flush_addr  = {REGION_B, user[flush_slot]};
                flush_data  = acc_d[flush_slot][edge_odd[flush_slot]];
            end
            3'd3: begin
                flush_mem   = 1'b1;
                flush_addr  = {REGION_A, user[flush_slot]};
                flush_data  = acc_c[flush_slot];
            end
            default: begin
                flush_mem   = 1'b1;
                flush_addr  = {REGION_B, user[flush_slot]};
                flush_data  = hard[flush_slot][31:0];
            end
        endcase
    end

    // ==============================================================
    // Store access
    // ==============================================================
    // The preload comes before the despread pass and the flush after the
    // last decision, so at most one of the three sources is active.
    logic       word_write;
    logic [3:0] word_index;

    assign word_write = d3_valid & (d3_count[1:0] == 2'd3);
    assign word_index = d3_count[5:2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            store_en <= 1'b0;
            store_we <= 1'b0;
        end else if (clear) begin
            store_en <= 1'b0;
            store_we <= 1'b0;
        end else begin
            store_en <= loading | word_write | (flushing & flush_write);
            store_we <= ~loading;
        end
    end

    always_ff @(posedge clk) begin
        if (loading) begin
            store_mem  <= {~pair, load_item != 2'd0};
            store_addr <= {(load_item == 2'd1) ? REGION_A : REGION_B, user[load_slot_index]};
        end else if (word_write) begin
            store_mem  <= {pair, word_index[3]};
            store_addr <= {user[d3_slot], word_index[2:0]};
        end else begin
            store_mem  <= {pair, flush_mem};
            store_addr <= flush_addr;
        end
        if (word_write) begin
            store_wdata <= {d3_soft, word_buf[d3_slot]};
        end else begin
            store_wdata <= flush_data;
        end
    end

    // ==============================================================
    // Status
    // ==============================================================
    // Decided: every slot has the decisions of its cancel range.
    always_comb begin
        decided = 1'b1;
        for (int j = 0; j < SLOTS; j++) begin
            if (slot_valid[j]) begin
                decided = decided & (7'(edge_in[j]) + count_d[j] >= range[j])
                        & (count_c[j] == ((first[j] && phase[j] != 8'd0) ? 2'd1 : 2'd2));
            end
        end
    end

    assign busy = loading | (|load_ret_valid) | finish_pending | flushing | finish;

    // ==============================================================
    // Checks
    // ==============================================================
    a_store_sources: assert property (@(posedge clk) disable iff (clear)
        !(word_write && (flushing || loading)))
        else $error("combiner: symbol word written during the preload or the flush");

endmodule
