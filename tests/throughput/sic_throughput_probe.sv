// ------------------------------------------------------------------
// sic_throughput_probe.sv   Processing cycles of every window
// ------------------------------------------------------------------

module sic_throughput_probe #(
    parameter int LANES = 8,
    parameter int WIN_W = 8
) (
    input logic             clk,
    input logic             pass_run,
    input logic [LANES-1:0] wr_valid,
    input logic             window_done,
    input logic [WIN_W-1:0] done_window,

    // input port
    input logic             clk_fe,
    input logic             rst_fe_n,
    input logic             rst_core_n,
    input logic             in_valid,
    input logic             in_ready
);

    longint cycle;
    longint first_pass;
    longint last_write;
    logic   pass_seen;
    logic   run_before;
    logic   stray_seen;

    initial begin
        cycle      = 0;
        first_pass = -1;
        last_write = -1;
        pass_seen  = 1'b0;
        run_before = 1'b0;
        stray_seen = 1'b0;
    end

    // A window runs from the first rise of pass_run after the last
    // window_done to the last lane write before the next one.
    always @(posedge clk) begin
        cycle = cycle + 1;

        if (pass_run === 1'b1 && run_before !== 1'b1 && !pass_seen) begin
            pass_seen  = 1'b1;
            first_pass = cycle;
            last_write = -1;
            stray_seen = 1'b0;
        end

        // A write between windows would escape the count, so the first
        // one of every gap is reported.
        if (|wr_valid === 1'b1) begin
            if (pass_seen)
                last_write = cycle;
            else if (!stray_seen)
                $display("PROBE write outside a window at cycle %0d", cycle);
            stray_seen = !pass_seen;
        end

        if (window_done === 1'b1) begin
            if (pass_seen && last_write >= first_pass)
                $display("PROBE window %0d start %0d end %0d cycles %0d", done_window, first_pass, last_write,
                         last_write - first_pass + 1);
            else
                $display("PROBE window %0d done without a pass or a write", done_window);
            pass_seen = 1'b0;
        end

        run_before = pass_run;
    end

    // Input held off: clk_fe edges at which a word waits with in_ready
    // low, counted from the first word taken, outside the resets.
    longint held;
    longint stretch;
    longint longest;
    logic   taken;

    initial begin
        held    = 0;
        stretch = 0;
        longest = 0;
        taken   = 1'b0;
    end

    always @(posedge clk_fe) begin
        if (rst_fe_n !== 1'b1 || rst_core_n !== 1'b1) begin
            stretch = 0;
        end else if (in_valid === 1'b1 && in_ready === 1'b1) begin
            taken   = 1'b1;
            stretch = 0;
        end else if (taken && in_valid === 1'b1) begin
            held    = held + 1;
            stretch = stretch + 1;
            if (stretch > longest)
                longest = stretch;
        end
    end

    // The count so far goes out with every window, ahead of the bench's
    // last line.
    always @(posedge clk) begin
        if (window_done === 1'b1)
            $display("PROBE input held %0d clk_fe cycles, longest %0d", held, longest);
    end

endmodule

// Attached to the block's own nets from the scheduler and the lanes,
// so that the names inside the scheduler may change.
bind sic sic_throughput_probe #(
    .LANES (sic_pkg::LANES),
    .WIN_W (sic_pkg::WIN_W)
) u_throughput_probe (
    .clk         (clk_core),
    .pass_run    (pass_run),
    .wr_valid    (lane_wr_valid),
    .window_done (window_done),
    .done_window (done_window),
    .clk_fe      (clk_fe),
    .rst_fe_n    (rst_fe_n),
    .rst_core_n  (rst_core_n),
    .in_valid    (in_valid),
    .in_ready    (in_ready)
);
