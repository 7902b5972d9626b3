// ------------------------------------------------------------------
// sic_mbist.sv   March C- memory test of all macros
// ------------------------------------------------------------------

module sic_mbist (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_en,

    input  logic            bist_sel_async,
    input  logic            bist_start_toggle_async,
    output logic            bist_sel,
    output logic            done,
    output logic            running,
    output logic [13:0]     fail,

    output logic            bank_a_ren,
    output logic [7:0]      bank_a_addr,
    output logic            bank_b_wen,
    output logic [7:0]      bank_b_addr,
    output logic [31:0]     bank_b_wdata,
    input  logic [8*32-1:0] bank_rdata,

    output logic            symbol_en,
    output logic            symbol_we,
    output logic [7:0]      symbol_addr,
    output logic [31:0]     symbol_wdata,
    input  logic [4*32-1:0] symbol_rdata,

    output logic            user_state_en,
    output logic            user_state_we,
    output logic [7:0]      user_state_addr,
    output logic [63:0]     user_state_wdata,
    input  logic [2*64-1:0] user_state_rdata
);

    // Six March C- elements, numbered 0 to 5
    localparam logic [2:0] LAST_ELEMENT = 3'd5;

    logic        gclk;
    logic        start_toggle;
    logic        start_toggle_seen;
    logic [2:0]  primed;
    logic        start_pending;
    logic        start;

    logic [2:0]  element;
    logic [7:0]  index;
    logic        write_phase;
    logic        has_read;
    logic        has_write;
    logic        read_value;
    logic        write_value;
    logic        descending;
    logic        issue_read;
    logic        issue_write;
    logic        last_step;
    logic        issuing;

    logic        op_read;
    logic        op_write;
    logic [7:0]  op_addr;
    logic        op_data;
    logic        op_expect;

    logic [1:0]  read_pipe;
    logic [1:0]  expect_pipe;
    logic [13:0] mismatch;
    logic [13:0] mismatch_next;
    logic [2:0]  drain;

    // ------------------------------------------------------------------
    // Control from the test access port
    // ------------------------------------------------------------------
    sic_sync u_sel_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (bist_sel_async),
        .q     (bist_sel)
    );

    sic_sync u_start_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (bist_start_toggle_async),
        .q     (start_toggle)
    );

    // The start edge is taken one cycle late and only while the select is
    // set. A TAP reset moves the toggle and clears the select at the same
    // instant, and the skew between the two synchronizers must not turn
    // that into a start. The first three cycles after a reset are skipped
    // until the edge detector holds real samples.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_toggle_seen <= 1'b0;
            primed            <= '0;
            start_pending     <= 1'b0;
        end else begin
            start_toggle_seen <= start_toggle;
            primed            <= {primed[1:0], 1'b1};
            start_pending     <= primed[2] && (start_toggle != start_toggle_seen);
        end
    end

    assign start = start_pending && bist_sel;

    // ------------------------------------------------------------------
    // Engine clock
    // ------------------------------------------------------------------
    // The engine clock stops in functional operation. It keeps running
    // after the select falls until the running flag is cleared.
    sic_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (bist_sel || running),
        .test_enable (scan_en),
        .gclk        (gclk)
    );

    // ------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------
    assign has_read    = element != 3'd0;
    assign has_write   = element != LAST_ELEMENT;
    assign read_value  = element == 3'd2 || element == 3'd4;
    assign write_value = element == 3'd1 || element == 3'd3;
    assign descending  = element == 3'd3 || element == 3'd4;
    assign issue_read  = has_read && !write_phase;
    assign issue_write = has_write && (write_phase || !has_read);
    assign last_step   = index == 8'd255 && !(has_read && has_write && !write_phase);
    assign issuing     = running && drain == 3'd0;

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            running     <= 1'b0;
            done        <= 1'b0;
            element     <= '0;
            index       <= '0;
            write_phase <= 1'b0;
            drain       <= '0;
        end else if (!bist_sel) begin
            running     <= 1'b0;
            element     <= '0;
            index       <= '0;
            write_phase <= 1'b0;
            drain       <= '0;
        end else if (start) begin
            running     <= 1'b1;
            done        <= 1'b0;
            element     <= '0;
            index       <= '0;
            write_phase <= 1'b0;
            drain       <= '0;
        end else if (issuing) begin
            if (has_read && has_write) begin
                write_phase <= !write_phase;
            end
            if (last_step) begin
                index <= '0;
                if (element == LAST_ELEMENT) begin
                    drain <= 3'd1;
                end else begin
                    element <= element + 3'd1;
                end
            end else if (!(has_read && has_write && !write_phase)) begin
                index <= index + 8'd1;
            end
        end else if (running) begin
            // Read data of the last address is compared and folded into
            // the fail flags before done rises.
            if (drain == 3'd5) begin
                running <= 1'b0;
                done    <= 1'b1;
                drain   <= '0;
            end else begin
                drain <= drain + 3'd1;
            end
        end
    end

    // Operation registers, shared by all memories of a kind
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            op_read   <= 1'b0;
            op_write  <= 1'b0;
            op_addr   <= '0;
            op_data   <= 1'b0;
            op_expect <= 1'b0;
        end else begin
            op_read   <= bist_sel && !start && issuing && issue_read;
            op_write  <= bist_sel && !start && issuing && issue_write;
            op_addr   <= descending ? ~index : index;
            op_data   <= write_value;
            op_expect <= read_value;
        end
    end

    assign bank_a_ren       = op_read;
    assign bank_a_addr      = op_addr;
    assign bank_b_wen       = op_write;
    assign bank_b_addr      = op_addr;
    assign bank_b_wdata     = {32{op_data}};

    assign symbol_en        = op_read || op_write;
    assign symbol_we        = op_write;
    assign symbol_addr      = op_addr;
    assign symbol_wdata     = {32{op_data}};

    assign user_state_en    = op_read || op_write;
    assign user_state_we    = op_write;
    assign user_state_addr  = op_addr;
    assign user_state_wdata = {64{op_data}};

    // ------------------------------------------------------------------
    // Compare
    // ------------------------------------------------------------------
    // Read data arrives two cycles after the operation register, from the
    // read register of each wrapper.
    always_comb begin
        for (int bank = 0; bank < 8; bank++) begin
            mismatch_next[bank] = bank_rdata[bank*32 +: 32] != {32{expect_pipe[1]}};
        end
        for (int symbol = 0; symbol < 4; symbol++) begin
            mismatch_next[8+symbol] = symbol_rdata[symbol*32 +: 32] != {32{expect_pipe[1]}};
        end
        for (int user = 0; user < 2; user++) begin
            mismatch_next[12+user] = user_state_rdata[user*64 +: 64] != {64{expect_pipe[1]}};
        end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            read_pipe   <= '0;
            expect_pipe <= '0;
            mismatch    <= '0;
            fail        <= '0;
        end else if (start) begin
            read_pipe   <= '0;
            expect_pipe <= '0;
            mismatch    <= '0;
            fail        <= '0;
        end else begin
            read_pipe   <= {read_pipe[0], op_read};
            expect_pipe <= {expect_pipe[0], op_expect};
            mismatch    <= read_pipe[1] ? mismatch_next : '0;
            fail        <= fail | mismatch;
        end
    end

endmodule
