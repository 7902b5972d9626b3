// ------------------------------------------------------------------
// sic_async_fifo.sv   Gray-coded FIFO flushed by either reset
// ------------------------------------------------------------------

module sic_async_fifo #(
    parameter int WIDTH = 32,
    parameter int DEPTH = 16
) (
    input  logic             wr_clk,
    input  logic             wr_rst_n,
    input  logic             wr_valid,
    output logic             wr_ready,
    input  logic [WIDTH-1:0] wr_data,

    input  logic             rd_clk,
    input  logic             rd_rst_n,
    output logic             rd_valid,
    input  logic             rd_ready,
    output logic [WIDTH-1:0] rd_data
);

    localparam int ADDR = $clog2(DEPTH);
    localparam int PTR  = ADDR + 1;

    // Full when the pointers differ in their two top bits only
    localparam logic [PTR-1:0] FULL_MASK = PTR'(3) << (PTR - 2);

    logic [WIDTH-1:0] memory [DEPTH];

    // Write side
    logic           read_alive_raw;
    logic           read_alive;
    logic           read_flushed;
    logic           write_run;
    logic           write_run_next;
    logic           write_flushed;
    logic [PTR-1:0] write_binary;
    logic [PTR-1:0] write_binary_next;
    logic [PTR-1:0] write_gray;
    logic [PTR-1:0] write_gray_next;
    logic [PTR-1:0] read_gray_synced;
    logic           push;
    logic           full_next;
    logic           write_open;

    // Read side
    logic           write_alive_raw;
    logic           write_alive;
    logic           write_flushed_synced;
    logic           read_flushed_synced;
    logic           read_run;
    logic           read_run_next;
    logic [PTR-1:0] read_binary;
    logic [PTR-1:0] read_binary_next;
    logic [PTR-1:0] read_gray;
    logic [PTR-1:0] write_gray_synced;
    logic [PTR-1:0] write_gray_seen;
    logic           available;
    logic           load;

    // ------------------------------------------------------------------
    // Flush protocol
    // ------------------------------------------------------------------
    // Each side learns of the other side's reset through a synchronizer
    // that this reset clears, so even the shortest reset is seen for two
    // local cycles. A side then stops, clears its pointer and sets its
    // flushed flag. The flag is cleared by the other side's reset only,
    // which is how that side knows the flush it waits for happened after
    // its own reset and not before. A side runs while it sees the other
    // side alive and flushed.

    // Read side reset as seen from the write side
    sic_sync u_read_reset_sync (
        .clk   (wr_clk),
        .rst_n (rd_rst_n),
        .d     (1'b1),
        .q     (read_alive_raw)
    );

    sic_sync u_read_alive_sync (
        .clk   (wr_clk),
        .rst_n (wr_rst_n),
        .d     (read_alive_raw),
        .q     (read_alive)
    );

    sic_sync u_read_flushed_sync (
        .clk   (wr_clk),
        .rst_n (wr_rst_n),
        .d     (read_flushed),
        .q     (read_flushed_synced)
    );

    // Write side reset as seen from the read side
    sic_sync u_write_reset_sync (
        .clk   (rd_clk),
        .rst_n (wr_rst_n),
        .d     (1'b1),
        .q     (write_alive_raw)
    );

    sic_sync u_write_alive_sync (
        .clk   (rd_clk),
        .rst_n (rd_rst_n),
        .d     (write_alive_raw),
        .q     (write_alive)
    );

    sic_sync u_write_flushed_sync (
        .clk   (rd_clk),
        .rst_n (rd_rst_n),
        .d     (write_flushed),
        .q     (write_flushed_synced)
    );

    // Flushed flags. Each is set one cycle after its side has stopped, so
    // the cleared pointer is stable before the flag can be sampled.
    always_ff @(posedge wr_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            write_flushed <= 1'b0;
        end else if (!write_run && !read_alive) begin
            write_flushed <= 1'b1;
        end
    end

    always_ff @(posedge rd_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            read_flushed <= 1'b0;
        end else if (!read_run && !write_alive) begin
            read_flushed <= 1'b1;
        end
    end

    // ------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------
    sic_sync #(
        .WIDTH (PTR)
    ) u_read_gray_sync (
        .clk   (wr_clk),
        .rst_n (wr_rst_n),
        .d     (read_gray),
        .q     (read_gray_synced)
    );

    assign write_run_next    = read_alive && read_flushed_synced;
    assign push              = wr_valid && wr_ready;
    assign write_binary_next = write_binary + PTR'(push);
    assign write_gray_next   = write_binary_next ^ (write_binary_next >> 1);
    assign full_next         = write_gray_next == (read_gray_synced ^ FULL_MASK);

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            write_run    <= 1'b0;
            write_binary <= '0;
            write_gray   <= '0;
            write_open   <= 1'b0;
        end else begin
            write_run <= write_run_next;
            if (write_run_next) begin
                write_binary <= write_binary_next;
                write_gray   <= write_gray_next;
            end else begin
                write_binary <= '0;
                write_gray   <= '0;
            end
            write_open <= write_run_next && !full_next;
        end
    end

    // A read side reset closes the write side at once: its notice falls
    // with the reset, three edges before the registered state learns of
    // it. The synchronized notice holds the gate shut from the second
    // edge on, when a short reset may already have ended and the first
    // notice risen again, until the registered state has closed; that
    // state reopens only after the flush. Both notices leave
    // synchronizers, so the gate never reads a settling stage.
    assign wr_ready = write_open && read_alive_raw && read_alive;

    // Storage
    always_ff @(posedge wr_clk) begin
        if (push) begin
            memory[write_binary[ADDR-1:0]] <= wr_data;
        end
    end

    // ------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------
    sic_sync #(
        .WIDTH (PTR)
    ) u_write_gray_sync (
        .clk   (rd_clk),
        .rst_n (rd_rst_n),
        .d     (write_gray),
        .q     (write_gray_synced)
    );

    // A write side reset clears its pointer at once. The pointer takes one
    // register more than the reset to arrive, and no word is taken unless
    // the read side ran in the cycle before and still may, so neither a
    // pointer torn by the reset nor one older than the flush is used.
    assign read_run_next    = write_alive && write_flushed_synced;
    assign available        = read_run && read_run_next && (write_gray_seen != read_gray);
    assign load             = available && (!rd_valid || rd_ready);
    assign read_binary_next = read_binary + PTR'(load);

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            read_run        <= 1'b0;
            read_binary     <= '0;
            read_gray       <= '0;
            write_gray_seen <= '0;
            rd_valid        <= 1'b0;
        end else begin
            read_run        <= read_run_next;
            write_gray_seen <= write_gray_synced;
            if (read_run_next) begin
                read_binary <= read_binary_next;
                read_gray   <= read_binary_next ^ (read_binary_next >> 1);
                if (load) begin
                    rd_valid <= 1'b1;
                end else if (rd_ready) begin
                    rd_valid <= 1'b0;
                end
            end else begin
                read_binary <= '0;
                read_gray   <= '0;
                rd_valid    <= 1'b0;
            end
        end
    end

    // Output word
    always_ff @(posedge rd_clk) begin
        if (load) begin
            rd_data <= memory[read_binary[ADDR-1:0]];
        end
    end

    // ------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------
    write_ready_in_run : assert property (
        @(posedge wr_clk) !wr_ready || write_run
    );

    write_closed_in_read_reset : assert property (
        @(posedge wr_clk) rd_rst_n || !wr_ready
    );

    read_word_held : assert property (
        @(posedge rd_clk) !(rd_valid && !rd_ready && load)
    );

endmodule
