// ------------------------------------------------------------------
// sic_residual_out.sv   Final residual windows on the res stream
// ------------------------------------------------------------------

module sic_residual_out
    import sic_pkg::ADDR_W, sic_pkg::WORD_W, sic_pkg::BANKS, sic_pkg::RES_BUFFER;
(
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    clear,
    input  logic                    scan_en,

    // windows made final by the scheduler
    input  logic                    window_final,
    input  logic [1:0]              final_slot,
    output logic                    slot_free,
    output logic [1:0]              free_slot,

    // bank reads on idle port A cycles
    output logic                    rd_valid,
    output logic [2:0]              rd_bank,
    output logic [ADDR_W-1:0]       rd_addr,
    input  logic                    rd_ready,
    input  logic [BANKS*WORD_W-1:0] bank_rdata,

    // residual stream
    input  logic                    res_ready,
    output logic                    res_valid,
    output logic [WORD_W-1:0]       res_data,
    output logic                    res_first,
    output logic                    res_last
);

    localparam int INDEX_W = $clog2(RES_BUFFER);
    localparam int COUNT_W = INDEX_W + 1;

    // ==============================================================
    // Windows to send
    // ==============================================================
    logic [2:0]       final_count;
    logic [2:0]       read_count;
    logic [1:0]       slot_queue [4];
    logic [1:0]       read_slot;
    logic [8:0]       read_chip;
    logic             read_grant;
    logic             read_wrap;
    logic             sent;

    // Buffer
    logic [WORD_W+1:0]  buffer [RES_BUFFER];
    logic [INDEX_W-1:0] write_index;
    logic [INDEX_W-1:0] read_index;
    logic [COUNT_W-1:0] count;
    logic [1:0]         inflight;
    logic [1:0]         return_valid;
    logic [2:0]         return_bank [2];
    logic [1:0]         return_flags [2];
    logic               push;
    logic               pop;
    logic               buffer_clk;
    logic [INDEX_W-1:0] next_read;
    logic [WORD_W+1:0]  push_word;
    logic [WORD_W+1:0]  head;

    assign read_grant = rd_valid & rd_ready;
    assign read_wrap  = read_grant & (read_chip == 9'd511);
    assign pop        = res_valid & res_ready;
    assign sent       = pop & res_last;
    assign push       = return_valid[1];

    // A read is issued only with room in the buffer for every read in
    // flight, so no returning word is ever dropped.
    assign rd_valid = (read_count != final_count) & (COUNT_W'(count) + COUNT_W'(inflight) < COUNT_W'(RES_BUFFER));
    assign rd_bank  = read_chip[2:0];
    assign rd_addr  = {read_slot, read_chip[8:3]};

    // Final windows queue up by slot, oldest first. The slot being read
    // is the entry after those already read.
    assign read_slot = slot_queue[read_count[1:0]];

    always_ff @(posedge clk) begin
        if (sent) begin
            free_slot <= slot_queue[0];
            for (int i = 0; i < 3; i++) begin
                slot_queue[i] <= slot_queue[i+1];
            end
        end
        if (window_final) begin
            slot_queue[sent ? 2'(final_count - 3'd1) : 2'(final_count)] <= final_slot;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            final_count <= '0;
            read_count  <= '0;
            read_chip   <= '0;
        end else if (clear) begin
            final_count <= '0;
            read_count  <= '0;
            read_chip   <= '0;
        end else begin
            final_count <= final_count + 3'(window_final) - 3'(sent);
            read_count  <= read_count + 3'(read_wrap) - 3'(sent);
            if (read_grant) begin
                read_chip <= read_chip + 9'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_free <= 1'b0;
        end else begin
            slot_free <= sent & ~clear;
        end
    end

    // ==============================================================
    // Read returns, two cycles after the grant
    // ==============================================================
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            return_valid <= '0;
        end else if (clear) begin
            return_valid <= '0;
        end else begin
            return_valid <= {return_valid[0], read_grant};
        end
    end

    always_ff @(posedge clk) begin
        return_bank[0]  <= rd_bank;
        return_bank[1]  <= return_bank[0];
        return_flags[0] <= {read_chip == 9'd0, read_chip == 9'd511};
        return_flags[1] <= return_flags[0];
    end

    assign inflight = 2'(return_valid[0]) + 2'(return_valid[1]);

    // ==============================================================
    // Buffer
    // ==============================================================
    sic_clock_gate u_buffer_gate (
        .clk         (clk),
        .enable      (push),
        .test_enable (scan_en),
        .gclk        (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
        buffer[write_index] <= push_word;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_index <= '0;
            read_index  <= '0;
            count       <= '0;
        end else if (clear) begin
            write_index <= '0;
            read_index  <= '0;
            count       <= '0;
        end else begin
            if (push) begin
                write_index <= write_index + INDEX_W'(1);
            end
            if (pop) begin
                read_index <= read_index + INDEX_W'(1);
            end
            count <= count + COUNT_W'(push) - COUNT_W'(pop);
        end
    end

    // The head word is kept in a register of its own, so the stream
    // ports see no buffer read. Flags and data read 0 between words.
    assign next_read = read_index + INDEX_W'(pop);
    assign push_word = {return_flags[1], bank_rdata[return_bank[1]*WORD_W +: WORD_W]};

    always_ff @(posedge clk) begin
        if (push && write_index == next_read) begin
            head <= push_word;
        end else begin
            head <= buffer[next_read];
        end
    end

    assign res_valid = count != '0;
    assign res_first = res_valid & head[WORD_W+1];
    assign res_last  = res_valid & head[WORD_W];
    assign res_data  = res_valid ? head[WORD_W-1:0] : '0;

    // ==============================================================
    // Checks
    // ==============================================================
    a_buffer: assert property (@(posedge clk) disable iff (clear)
        !(push && count == COUNT_W'(RES_BUFFER) && !pop))
        else $error("residual output: buffer overflow");

endmodule
