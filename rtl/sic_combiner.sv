// ------------------------------------------------------------------
// sic_combiner.sv   Symbol parts across ranges, decisions, store
// ------------------------------------------------------------------

module sic_combiner
    import sic_pkg::*;
#(
    parameter int LANES = sic_pkg::LANES
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       clear,
    input  logic                       scan_en,

    // jobs, as the lanes take them
    input  logic                       job_start,
    input  logic                       job_cancel,
    input  logic                       job_first,
    input  logic                       job_head,
    input  logic [SLOT_W-1:0]          job_slot,
    input  logic [USER_W-1:0]          job_user,
    input  logic [7:0]                 job_phase,
    input  logic [2:0]                 job_sf_sel,
    input  logic                       pair,
    output logic                       busy,
    output logic                       user_ready,

    // decisions of the next cancel job
    input  logic [SLOT_W-1:0]          dec_slot,
    output logic                       dec_ready,
    output logic [63:0]                dec_data,
    output logic [1:0]                 dec_control,

    // lanes
    input  logic [LANES-1:0]           part_valid,
    input  logic [LANES-1:0]           part_parity,
    input  logic [LANES*INDEX_W-1:0]   part_index,
    input  logic [LANES*SUM_W-1:0]     part_value,
    input  logic [LANES-1:0]           edge_valid,
    input  logic [LANES-1:0]           edge_parity,
    input  logic [LANES*SUM_W-1:0]     edge_head_d,
    input  logic [LANES*SUM_W-1:0]     edge_tail_d,
    input  logic [LANES*SUM_W-1:0]     edge_head_c,
    input  logic [LANES*SUM_W-1:0]     edge_tail_c,
    input  logic [LANES*INDEX_W-1:0]   edge_index_d,
    input  logic [LANES*2-1:0]         edge_index_c,
    input  logic [LANES*6-1:0]         edge_flags,

    // symbol store
    output logic                       store_en,
    output logic                       store_we,
    output logic [1:0]                 store_mem,
    output logic [ADDR_W-1:0]          store_addr,
    output logic [WORD_W-1:0]          store_wdata,
    input  logic [WORD_W-1:0]          store_rdata
);

    localparam int SLOTS = 1 << SLOT_W;

    // Store layout of one pair: DPDCH word k of user u in memory k[3] at
    // {u, k[2:0]}; per-user words at {region, u} as below.
    localparam logic [2:0] REGION_A = 3'b101;   // header (memory 0), DPCCH sum (memory 1)
    localparam logic [2:0] REGION_B = 3'b110;   // DPDCH sum (memory 0), last decisions (memory 1)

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

    // ==============================================================
    // Job context
    // ==============================================================
    // The lanes tag their parts with the parity of the job they belong
    // to, and a user's parts fill one of two buffers, so that the next
    // user's parts can come in while the last are written out.
    typedef struct packed {
        logic [SLOT_W-1:0] slot;
        logic [USER_W-1:0] user;
        logic [2:0]        sf_sel;
        logic [6:0]        data_first;
        logic              control_first;
        logic              buffer;
    } context_t;

    logic              job_id;
    logic              user_buffer;
    context_t          context_of [2];
    logic [8:0]        start_sf;
    logic [7:0]        start_mask;
    logic [8:0]        start_lead;
    logic [6:0]        start_data_first;
    logic              start_control_first;
    logic [6:0]        start_base;
    logic              context_clk;

    // In a first window the symbols that begin before the first DPCCH
    // boundary are left out: data_first DPDCH and control_first DPCCH.
    assign start_sf            = 9'd8 << job_sf_sel;
    assign start_mask          = 8'(start_sf - 9'd1);
    assign start_lead          = ((job_phase & start_mask) == 8'd0) ? start_sf : {1'b0, job_phase & start_mask};
    assign start_data_first    = job_first ? 7'((10'(job_phase) + 10'(start_sf) - 10'(start_lead)) >> (3 + job_sf_sel))
                                           : 7'd0;
    assign start_control_first = job_first & (job_phase != 8'd0);

    // The cancel range starts E symbols before the window, the last E
    // decisions of the window before, or data_first symbols into a
    // first window. Its decisions are bits base up of {this window's,
    // the 32 last of the window before}.
    assign start_base = job_first ? 7'd32 + start_data_first
                      : (job_phase == 8'd0) ? 7'd32
                      : 7'd32 - 7'((9'd256 - 9'(job_phase)) >> (3 + job_sf_sel));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            job_id      <= 1'b0;
            user_buffer <= 1'b0;
        end else if (clear) begin
            job_id      <= 1'b0;
            user_buffer <= 1'b0;
        end else if (job_start) begin
            job_id <= ~job_id;
            if (!job_cancel && job_head) begin
                user_buffer <= ~user_buffer;
            end
        end
    end

    sic_clock_gate u_context_gate (
        .clk         (clk),
        .enable      (job_start),
        .test_enable (scan_en),
        .gclk        (context_clk)
    );

    always_ff @(posedge context_clk) begin
        context_of[~job_id].slot          <= job_slot;
        context_of[~job_id].user          <= job_user;
        context_of[~job_id].sf_sel        <= job_sf_sel;
        context_of[~job_id].data_first    <= start_data_first;
        context_of[~job_id].control_first <= start_control_first;
        context_of[~job_id].buffer        <= (!job_cancel && job_head) ? ~user_buffer : user_buffer;
    end

    // ==============================================================
    // Slot decisions
    // ==============================================================
    logic [63:0]       slot_data    [SLOTS];
    logic [1:0]        slot_control [SLOTS];
    logic [31:0]       slot_before  [SLOTS];
    logic [6:0]        slot_base    [SLOTS];
    logic [SLOTS-1:0]  slot_control_first;
    logic [SLOTS-1:0]  decided;
    logic              new_user;

    assign new_user = job_start & ~job_cancel & job_head;

    always_ff @(posedge context_clk) begin
        if (new_user) begin
            slot_base[job_slot]          <= start_base;
            slot_control_first[job_slot] <= start_control_first;
        end
    end

    // ==============================================================
    // Preload of the window before
    // ==============================================================
    // A user that carries on from the window before continues its
    // straddling symbols from the sums kept then, and its cancel range
    // starts with that window's last decisions. The three words are
    // read as the user's first despread job starts.
    logic              loading;
    logic [1:0]        load_item;
    logic [USER_W-1:0] load_user;
    logic [SLOT_W-1:0] load_slot;
    logic              load_buffer;
    logic [2:0]        load_ret_valid;
    logic [1:0]        load_ret_item [3];
    logic signed [SUM_W-1:0] carry_in_d [2];
    logic signed [SUM_W-1:0] carry_in_c [2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loading        <= 1'b0;
            load_item      <= '0;
            load_ret_valid <= '0;
        end else if (clear) begin
            loading        <= 1'b0;
            load_item      <= '0;
            load_ret_valid <= '0;
        end else begin
            if (new_user) begin
                loading   <= ~job_first;
                load_item <= '0;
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
        if (new_user) begin
            load_user   <= job_user;
            load_slot   <= job_slot;
            load_buffer <= ~user_buffer;
        end
        load_ret_item[0] <= load_item;
        load_ret_item[1] <= load_ret_item[0];
        load_ret_item[2] <= load_ret_item[1];
    end

    always_ff @(posedge clk) begin
        if (new_user && job_first) begin
            carry_in_d[~user_buffer] <= '0;
            carry_in_c[~user_buffer] <= '0;
        end
        if (load_ret_valid[2]) begin
            case (load_ret_item[2])
                2'd0:    carry_in_d[load_buffer]  <= $signed(store_rdata);
                2'd1:    carry_in_c[load_buffer]  <= $signed(store_rdata);
                default: slot_before[load_slot]   <= store_rdata;
            endcase
        end
    end

    // ==============================================================
    // Symbols within one range
    // ==============================================================
    // The ranges are R chips apart with R odd, so no two lanes end a
    // symbol in the same cycle; the parts arrive one at a time.
    logic                    stream_valid;
    logic                    stream_parity;
    logic [INDEX_W-1:0]      stream_index;
    logic signed [SUM_W-1:0] stream_value;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_valid <= 1'b0;
        end else begin
            stream_valid <= (|part_valid) & ~clear;
        end
    end

    always_ff @(posedge clk) begin
        logic                    parity;
        logic [INDEX_W-1:0]      index;
        logic [SUM_W-1:0]        value;
        parity = 1'b0;
        index  = '0;
        value  = '0;
        for (int l = 0; l < LANES; l++) begin
            parity = parity | (part_valid[l] & part_parity[l]);
            index  = index | (part_valid[l] ? part_index[l*INDEX_W +: INDEX_W] : '0);
            value  = value | (part_valid[l] ? part_value[l*SUM_W +: SUM_W] : '0);
        end
        stream_parity <= parity;
        stream_index  <= index;
        stream_value  <= $signed(value);
    end

    // ==============================================================
    // Walk over the range ends
    // ==============================================================
    // After a user's last finger every lane holds the parts at both
    // ends of its range. One lane a cycle, in chip order, the walk adds
    // the parts of symbols that cross a range end to the sum carried
    // from the lane before (or the window before), and hands on each
    // symbol that ends. The sums left after the last lane straddle the
    // window end.
    localparam int LANE_COUNT_W = $clog2(LANES + 1);

    logic                    walking;
    logic [LANE_COUNT_W-1:0] walk_lane;
    context_t                walk_context;
    logic signed [SUM_W-1:0] carry_d;
    logic signed [SUM_W-1:0] carry_c;
    logic signed [SUM_W-1:0] head_d;
    logic signed [SUM_W-1:0] tail_d;
    logic signed [SUM_W-1:0] head_c;
    logic signed [SUM_W-1:0] tail_c;
    logic [INDEX_W-1:0]      index_d;
    logic [1:0]              index_c;
    logic [5:0]              flags;
    logic signed [SUM_W-1:0] add_d;
    logic signed [SUM_W-1:0] add_c;
    logic                    walk_end;
    logic                    walk_emit_d;
    logic                    walk_emit_c;
    logic [INDEX_W-1:0]      walk_index_d;
    logic [1:0]              walk_index_c;
    logic signed [SUM_W-1:0] walk_value_d;
    logic signed [SUM_W-1:0] walk_value_c;
    logic                    walk_done;
    context_t                done_context;

    always_comb begin
        head_d  = '0;
        tail_d  = '0;
        head_c  = '0;
        tail_c  = '0;
        index_d = '0;
        index_c = '0;
        flags   = '0;
        for (int l = 0; l < LANES; l++) begin
            if (walk_lane == LANE_COUNT_W'(l)) begin
                head_d  = $signed(edge_head_d[l*SUM_W +: SUM_W]);
                tail_d  = $signed(edge_tail_d[l*SUM_W +: SUM_W]);
                head_c  = $signed(edge_head_c[l*SUM_W +: SUM_W]);
                tail_c  = $signed(edge_tail_c[l*SUM_W +: SUM_W]);
                index_d = edge_index_d[l*INDEX_W +: INDEX_W];
                index_c = edge_index_c[l*2 +: 2];
                flags   = edge_flags[l*6 +: 6];
            end
        end
    end

    // flags: DPDCH head part, head ends a symbol, tail part; DPCCH alike
    assign add_d    = flags[0] ? carry_d + head_d : carry_d;
    assign add_c    = flags[3] ? carry_c + head_c : carry_c;
    assign walk_end = walking & (walk_lane == LANE_COUNT_W'(LANES - 1));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            walking     <= 1'b0;
            walk_lane   <= '0;
            walk_emit_d <= 1'b0;
            walk_emit_c <= 1'b0;
            walk_done   <= 1'b0;
        end else if (clear) begin
            walking     <= 1'b0;
            walk_lane   <= '0;
            walk_emit_d <= 1'b0;
            walk_emit_c <= 1'b0;
            walk_done   <= 1'b0;
        end else begin
            if (edge_valid[0]) begin
                walking   <= 1'b1;
                walk_lane <= '0;
            end else if (walking) begin
                walk_lane <= walk_lane + LANE_COUNT_W'(1);
                if (walk_end) begin
                    walking <= 1'b0;
                end
            end
            walk_emit_d <= walking & flags[0] & flags[1];
            walk_emit_c <= walking & flags[3] & flags[4];
            walk_done   <= walk_end;
        end
    end

    always_ff @(posedge clk) begin
        if (edge_valid[0]) begin
            walk_context <= context_of[edge_parity[0]];
            carry_d      <= carry_in_d[context_of[edge_parity[0]].buffer];
            carry_c      <= carry_in_c[context_of[edge_parity[0]].buffer];
        end else if (walking) begin
            carry_d <= flags[2] ? tail_d : (flags[0] & flags[1]) ? SUM_W'(0) : add_d;
            carry_c <= flags[5] ? tail_c : (flags[3] & flags[4]) ? SUM_W'(0) : add_c;
        end
        walk_index_d <= index_d;
        walk_index_c <= index_c;
        walk_value_d <= add_d;
        walk_value_c <= add_c;
        if (walk_end) begin
            done_context <= walk_context;
        end
    end

    // ==============================================================
    // Decisions
    // ==============================================================
    // Symbols within a range and symbols from the walk are decided side
    // by side. Soft DPDCH symbols go to the user's buffer by their place
    // in the packet, hard decisions to the slot by their place in the
    // window.
    context_t          stream_context;
    logic [7:0]        stream_soft;
    logic              stream_keep;
    logic [6:0]        stream_place;
    logic [7:0]        walk_soft_d;
    logic [7:0]        walk_soft_c;
    logic              walk_keep_d;
    logic              walk_keep_c;
    logic [6:0]        walk_place;
    logic [7:0]        buffer_byte   [2][4];
    logic [15:0]       buffer_soft_c [2];
    logic              buffer_clk [2];
    logic [4:0]        out_item;

    assign stream_context = context_of[stream_parity];
    assign stream_soft    = soft_symbol(stream_value, 5'd11 + 5'(stream_context.sf_sel));
    assign stream_keep    = stream_valid & (stream_index >= stream_context.data_first);
    assign stream_place   = stream_index - stream_context.data_first;

    assign walk_soft_d    = soft_symbol(walk_value_d, 5'd11 + 5'(walk_context.sf_sel));
    assign walk_soft_c    = soft_symbol(walk_value_c, 5'd16);
    assign walk_keep_d    = walk_emit_d & (walk_index_d >= walk_context.data_first);
    assign walk_keep_c    = walk_emit_c & (walk_index_c >= 2'(walk_context.control_first));
    assign walk_place     = walk_index_d - walk_context.data_first;

    // Each buffer holds its own array behind its own clock gate, and the
    // word being written out is read from both.
    for (genvar k = 0; k < 2; k++) begin : g_buffer
        logic [7:0]  bytes [64];
        logic [15:0] soft_c;

        sic_clock_gate u_buffer_gate (
            .clk         (clk),
            .enable      ((stream_keep & (stream_context.buffer == 1'(k)))
                        | (walk_keep_d & (walk_context.buffer == 1'(k)))
                        | (walk_keep_c & (walk_context.buffer == 1'(k)))
                        | (new_user & (user_buffer == 1'(1 - k)))),
            .test_enable (scan_en),
            .gclk        (buffer_clk[k])
        );

        always_ff @(posedge buffer_clk[k]) begin
            if (new_user && user_buffer == 1'(1 - k)) begin
                soft_c <= '0;
            end
            if (stream_keep && stream_context.buffer == 1'(k)) begin
                bytes[stream_place[5:0]] <= stream_soft;
            end
            if (walk_keep_d && walk_context.buffer == 1'(k)) begin
                bytes[walk_place[5:0]] <= walk_soft_d;
            end
            if (walk_keep_c && walk_context.buffer == 1'(k)) begin
                if (walk_index_c == 2'(walk_context.control_first)) begin
                    soft_c[7:0]  <= walk_soft_c;
                end else begin
                    soft_c[15:8] <= walk_soft_c;
                end
            end
        end

        for (genvar i = 0; i < 4; i++) begin : g_byte
            assign buffer_byte[k][i] = bytes[{out_item[3:0], 2'(i)}];
        end
        assign buffer_soft_c[k] = soft_c;
    end

    always_ff @(posedge clk) begin
        if (stream_keep) begin
            slot_data[stream_context.slot][stream_index[5:0]] <= stream_value[SUM_W-1];
        end
        if (walk_keep_d) begin
            slot_data[walk_context.slot][walk_index_d[5:0]] <= walk_value_d[SUM_W-1];
        end
        if (walk_keep_c) begin
            slot_control[walk_context.slot][walk_index_c[0]] <= walk_value_c[SUM_W-1];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decided <= '0;
        end else if (clear) begin
            decided <= '0;
        end else begin
            if (new_user) begin
                decided[job_slot] <= 1'b0;
            end
            // The walk's last symbol is decided the cycle after walk_done.
            if (walk_done) begin
                decided[done_context.slot] <= 1'b1;
            end
        end
    end

    // ==============================================================
    // Decisions for the cancel step
    // ==============================================================
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dec_ready <= 1'b0;
        end else begin
            dec_ready <= decided[dec_slot] & ~walk_done & ~walk_emit_d & ~walk_emit_c & ~clear;
        end
    end

    always_ff @(posedge clk) begin
        logic [95:0] both;
        both        = {slot_data[dec_slot], slot_before[dec_slot]} >> slot_base[dec_slot];
        dec_data    <= both[63:0];
        dec_control <= slot_control[dec_slot] >> slot_control_first[dec_slot];
    end

    // ==============================================================
    // Write-out
    // ==============================================================
    // At the walk's end the user's packet is complete. Its words, the
    // header, both straddling sums and its last 32 decisions go to the
    // store, one buffer after the other.
    logic [1:0]              out_pending;
    logic                    out_buffer;
    logic [USER_W-1:0]       out_user   [2];
    logic [SLOT_W-1:0]       out_slot   [2];
    logic [6:0]              out_count  [2];
    logic [1:0]              out_count_c [2];
    logic [2:0]              out_sf_sel [2];
    logic signed [SUM_W-1:0] out_sum_d  [2];
    logic signed [SUM_W-1:0] out_sum_c  [2];
    logic                    out_active;
    logic [4:0]              out_words;
    logic                    out_last;
    logic [1:0]              out_mem;
    logic [ADDR_W-1:0]       out_addr;
    logic [WORD_W-1:0]       out_data;

    always_ff @(posedge clk) begin
        if (walk_done) begin
            out_user[done_context.buffer]    <= done_context.user;
            out_slot[done_context.buffer]    <= done_context.slot;
            out_count[done_context.buffer]   <= 7'(7'd64 >> done_context.sf_sel) - done_context.data_first;
            out_count_c[done_context.buffer] <= 2'd2 - 2'(done_context.control_first);
            out_sf_sel[done_context.buffer]  <= done_context.sf_sel;
            out_sum_d[done_context.buffer]   <= carry_d;
            out_sum_c[done_context.buffer]   <= carry_c;
        end
    end

    // The preload of the next user comes first, since its reads are due
    // before the next walk; the write-out takes the other cycles.
    assign out_active = out_pending[out_buffer] & ~loading;
    assign out_words  = 5'((out_count[out_buffer] + 7'd3) >> 2);
    assign out_last   = out_item == out_words + 5'd3;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_pending <= '0;
            out_buffer  <= 1'b0;
            out_item    <= '0;
        end else if (clear) begin
            out_pending <= '0;
            out_buffer  <= 1'b0;
            out_item    <= '0;
        end else begin
            if (walk_done) begin
                out_pending[done_context.buffer] <= 1'b1;
            end
            if (!out_pending[out_buffer] && out_pending[~out_buffer]) begin
                out_buffer <= ~out_buffer;
            end else if (out_active) begin
                if (out_last) begin
                    out_pending[out_buffer] <= 1'b0;
                    out_buffer              <= ~out_buffer;
                    out_item                <= '0;
                end else begin
                    out_item <= out_item + 5'd1;
                end
            end
        end
    end

    always_comb begin
        logic [6:0]   count;
        logic [95:0]  recent;
        logic [31:0]  word;
        count     = out_count[out_buffer];
        recent    = {slot_data[out_slot[out_buffer]], 32'd0} >> (7'd64 >> out_sf_sel[out_buffer]);
        out_mem   = {pair, 1'b0};
        out_addr  = {REGION_A, out_user[out_buffer]};
        out_data  = '0;
        for (int i = 0; i < 4; i++) begin
            word[8*i +: 8] = (7'({out_item[3:0], 2'(i)}) < count) ? buffer_byte[out_buffer][i] : 8'd0;
        end
        if (out_item < out_words) begin
            out_mem  = {pair, out_item[3]};
            out_addr = {out_user[out_buffer], out_item[2:0]};
            out_data = word;
        end else if (out_item == out_words) begin
            out_data = {6'd0, out_count_c[out_buffer], 1'b0, count, buffer_soft_c[out_buffer]};
        end else if (out_item == out_words + 5'd1) begin
            out_addr = {REGION_B, out_user[out_buffer]};
            out_data = out_sum_d[out_buffer];
        end else if (out_item == out_words + 5'd2) begin
            out_mem  = {pair, 1'b1};
            out_data = out_sum_c[out_buffer];
        end else begin
            out_mem  = {pair, 1'b1};
            out_addr = {REGION_B, out_user[out_buffer]};
            out_data = recent[31:0];
        end
    end

    // ==============================================================
    // Store access
    // ==============================================================
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            store_en <= 1'b0;
            store_we <= 1'b0;
        end else if (clear) begin
            store_en <= 1'b0;
            store_we <= 1'b0;
        end else begin
            store_en <= loading | out_active;
            store_we <= ~loading;
        end
    end

    always_ff @(posedge clk) begin
        if (loading) begin
            store_mem  <= {~pair, load_item != 2'd0};
            store_addr <= {(load_item == 2'd1) ? REGION_A : REGION_B, load_user};
        end else begin
            store_mem  <= out_mem;
            store_addr <= out_addr;
        end
        store_wdata <= out_data;
    end

    // A new user needs a buffer that has been written out
    assign user_ready = ~out_pending[~user_buffer] & ~loading;

    assign busy = loading | (|load_ret_valid) | stream_valid | walking | walk_emit_d | walk_emit_c | walk_done
                | (|out_pending) | (|part_valid) | (|edge_valid);

    // ==============================================================
    // Checks
    // ==============================================================
    a_one_part: assert property (@(posedge clk) disable iff (clear) $onehot0(part_valid))
        else $error("combiner: symbol parts of lanes %b in one cycle", part_valid);

    a_edges: assert property (@(posedge clk) disable iff (clear)
        edge_valid[0] |-> (!walking && edge_valid[LANES-2:0] == '1))
        else $error("combiner: range ends of lanes %b while the walk runs %b", edge_valid, walking);

    a_stream_index: assert property (@(posedge clk) disable iff (clear)
        stream_valid |-> stream_index < INDEX_W'(64))
        else $error("combiner: symbol %0d within a range beyond the window", stream_index);

    a_buffer_free: assert property (@(posedge clk) disable iff (clear)
        new_user |-> !out_pending[~user_buffer])
        else $error("combiner: buffer %0d taken before its user was written out", ~user_buffer);

    a_preload: assert property (@(posedge clk) disable iff (clear)
        new_user |-> !loading)
        else $error("combiner: preload of user %0d before the last one ended", job_user);

endmodule
