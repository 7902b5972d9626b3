// ------------------------------------------------------------------
// sic_crossbar.sv   Lane to bank rotation and hazard forwarding
// ------------------------------------------------------------------

module sic_crossbar
    import sic_pkg::ADDR_W, sic_pkg::WORD_W, sic_pkg::BANKS;
#(
    parameter int LANES = sic_pkg::LANES
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      clear,
    input  logic [2:0]                phase,

    // lanes
    input  logic [LANES-1:0]          lane_rd_valid,
    input  logic [LANES*ADDR_W-1:0]   lane_rd_addr,
    input  logic [LANES-1:0]          lane_valid_2,
    input  logic [LANES*ADDR_W-1:0]   lane_addr_2,
    input  logic [LANES-1:0]          lane_valid_3,
    input  logic [LANES*ADDR_W-1:0]   lane_addr_3,
    output logic [LANES*WORD_W-1:0]   lane_rd_data,
    output logic [LANES-1:0]          lane_fwd_near,
    output logic [LANES*WORD_W-1:0]   lane_near_data,
    input  logic [LANES-1:0]          lane_wr_valid,
    input  logic [LANES*ADDR_W-1:0]   lane_wr_addr,
    input  logic [LANES*WORD_W-1:0]   lane_wr_data,

    // banks
    output logic [BANKS-1:0]          bank_a_ren,
    output logic [BANKS*ADDR_W-1:0]   bank_a_addr,
    input  logic [BANKS*WORD_W-1:0]   bank_a_rdata,
    output logic [BANKS-1:0]          bank_b_wen,
    output logic [BANKS*ADDR_W-1:0]   bank_b_addr,
    output logic [BANKS*WORD_W-1:0]   bank_b_wdata,

    // sample writes, on port B when no lane writes back
    input  logic                      sample_valid,
    input  logic [2:0]                sample_bank,
    input  logic [ADDR_W-1:0]         sample_addr,
    input  logic [WORD_W-1:0]         sample_data,
    output logic                      sample_ready,

    // residual output reads, on port A when no lane reads
    input  logic                      resout_valid,
    input  logic [2:0]                resout_bank,
    input  logic [ADDR_W-1:0]         resout_addr,
    output logic                      resout_ready
);

    localparam int READ_W  = 1 + ADDR_W;
    localparam int WRITE_W = 1 + ADDR_W + WORD_W;

    logic [LANES-1:0] near_match;
    logic [LANES-1:0] far_match;

    // ==============================================================
    // Rotation phase
    // ==============================================================
    // A lane registers chip k two cycles after the pass cycle in which
    // it decided to issue it, so the phase is delayed to match, and then
    // follows the access to its return and write-back.
    logic [2:0] phase_pipe [7];

    always_ff @(posedge clk) begin
        phase_pipe[0] <= phase;
        for (int s = 1; s < 7; s++) begin
            phase_pipe[s] <= phase_pipe[s-1];
        end
    end

    logic [2:0] phase_issue;
    logic [2:0] phase_return;
    logic [2:0] phase_write;

    assign phase_issue  = phase_pipe[1];
    assign phase_return = phase_pipe[3];
    assign phase_write  = phase_pipe[5];

    // ==============================================================
    // Port A: lane reads and residual output reads
    // ==============================================================
    logic [READ_W-1:0] read_lane [BANKS];
    logic [READ_W-1:0] read_r1   [BANKS];
    logic [READ_W-1:0] read_r2   [BANKS];
    logic [READ_W-1:0] read_bank [BANKS];

    // Bank b takes lane (b - phase), in three rotation steps.
    always_comb begin
        for (int l = 0; l < BANKS; l++) begin
            if (l < LANES) begin
                read_lane[l] = {lane_rd_valid[l], lane_rd_addr[l*ADDR_W +: ADDR_W]};
            end else begin
                read_lane[l] = '0;
            end
        end
        for (int b = 0; b < BANKS; b++) begin
            read_r1[b]   = phase_issue[0] ? read_lane[(b + 7) % BANKS] : read_lane[b];
        end
        for (int b = 0; b < BANKS; b++) begin
            read_r2[b]   = phase_issue[1] ? read_r1[(b + 6) % BANKS] : read_r1[b];
        end
        for (int b = 0; b < BANKS; b++) begin
            read_bank[b] = phase_issue[2] ? read_r2[(b + 4) % BANKS] : read_r2[b];
        end
    end

    logic [BANKS-1:0] lane_reads;

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            lane_reads[b] = read_bank[b][ADDR_W];
        end
    end

    assign resout_ready = resout_valid & ~lane_reads[resout_bank];

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            if (lane_reads[b]) begin
                bank_a_ren[b]                  = 1'b1;
                bank_a_addr[b*ADDR_W +: ADDR_W] = read_bank[b][ADDR_W-1:0];
            end else begin
                bank_a_ren[b]                  = resout_valid & (resout_bank == 3'(b));
                bank_a_addr[b*ADDR_W +: ADDR_W] = resout_addr;
            end
        end
    end

    // ==============================================================
    // Read data back to the lanes
    // ==============================================================
    // Lane l takes bank (l + phase) of its issue cycle.
    logic [WORD_W-1:0] data_bank [BANKS];
    logic [WORD_W-1:0] data_r1   [BANKS];
    logic [WORD_W-1:0] data_r2   [BANKS];
    logic [WORD_W-1:0] data_lane [BANKS];

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            data_bank[b] = bank_a_rdata[b*WORD_W +: WORD_W];
        end
        for (int l = 0; l < BANKS; l++) begin
            data_r1[l]   = phase_return[0] ? data_bank[(l + 1) % BANKS] : data_bank[l];
        end
        for (int l = 0; l < BANKS; l++) begin
            data_r2[l]   = phase_return[1] ? data_r1[(l + 2) % BANKS] : data_r1[l];
        end
        for (int l = 0; l < BANKS; l++) begin
            data_lane[l] = phase_return[2] ? data_r2[(l + 4) % BANKS] : data_r2[l];
        end
    end

    // A write of lane l + 2 lands on the edge that registers the data,
    // so it takes the place of the bank word here.
    always_ff @(posedge clk) begin
        for (int l = 0; l < LANES; l++) begin
            if (far_match[l]) begin
                lane_rd_data[l*WORD_W +: WORD_W] <= lane_wr_data[((l + 2) % BANKS)*WORD_W +: WORD_W];
            end else begin
                lane_rd_data[l*WORD_W +: WORD_W] <= data_lane[l];
            end
        end
    end

    // ==============================================================
    // Port B: lane write-back and sample writes
    // ==============================================================
    logic [WRITE_W-1:0] write_lane [BANKS];
    logic [WRITE_W-1:0] write_r1   [BANKS];
    logic [WRITE_W-1:0] write_r2   [BANKS];
    logic [WRITE_W-1:0] write_bank [BANKS];
    logic [BANKS-1:0]   lane_writes;

    always_comb begin
        for (int l = 0; l < BANKS; l++) begin
            if (l < LANES) begin
                write_lane[l] = {lane_wr_valid[l], lane_wr_addr[l*ADDR_W +: ADDR_W], lane_wr_data[l*WORD_W +: WORD_W]};
            end else begin
                write_lane[l] = '0;
            end
        end
        for (int b = 0; b < BANKS; b++) begin
            write_r1[b]   = phase_write[0] ? write_lane[(b + 7) % BANKS] : write_lane[b];
        end
        for (int b = 0; b < BANKS; b++) begin
            write_r2[b]   = phase_write[1] ? write_r1[(b + 6) % BANKS] : write_r1[b];
        end
        for (int b = 0; b < BANKS; b++) begin
            write_bank[b] = phase_write[2] ? write_r2[(b + 4) % BANKS] : write_r2[b];
        end
        for (int b = 0; b < BANKS; b++) begin
            lane_writes[b] = write_bank[b][WRITE_W-1];
        end
    end

    // Sample writes never touch the chips that lanes use, so they only
    // wait for a cycle in which no lane writes back to their bank.
    assign sample_ready = sample_valid & ~lane_writes[sample_bank];

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            if (lane_writes[b]) begin
                bank_b_wen[b]                    = 1'b1;
                bank_b_addr[b*ADDR_W +: ADDR_W]  = write_bank[b][WORD_W +: ADDR_W];
                bank_b_wdata[b*WORD_W +: WORD_W] = write_bank[b][WORD_W-1:0];
            end else begin
                bank_b_wen[b]                    = sample_valid & (sample_bank == 3'(b));
                bank_b_addr[b*ADDR_W +: ADDR_W]  = sample_addr;
                bank_b_wdata[b*WORD_W +: WORD_W] = sample_data;
            end
        end
    end

    // ==============================================================
    // Hazard check
    // ==============================================================
    // A read meets the same chip again only in a lane that reached it
    // earlier. Lane l + 1 was one cycle ahead, so its write lands on the
    // subtract edge of lane l and is forwarded to its subtraction. Lane
    // l + 2 was two ahead, its write lands on the return edge and goes
    // in with the returned word. Older writes have landed before the
    // return and are taken from the bank history.
    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            int n;
            int f;
            n = (l + 1) % BANKS;
            f = (l + 2) % BANKS;
            near_match[l] = 1'b0;
            far_match[l]  = 1'b0;
            if (n < LANES) begin
                near_match[l] = lane_valid_2[l] & lane_valid_3[n]
                              & (lane_addr_2[l*ADDR_W +: ADDR_W] == lane_addr_3[n*ADDR_W +: ADDR_W]);
            end
            if (f < LANES) begin
                far_match[l]  = lane_valid_2[l] & lane_wr_valid[f]
                              & (lane_addr_2[l*ADDR_W +: ADDR_W] == lane_wr_addr[f*ADDR_W +: ADDR_W]);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_fwd_near <= '0;
        end else if (clear) begin
            lane_fwd_near <= '0;
        end else begin
            lane_fwd_near <= near_match;
        end
    end

    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            int n;
            n = (l + 1) % BANKS;
            if (n < LANES) begin
                lane_near_data[l*WORD_W +: WORD_W] = lane_wr_data[n*WORD_W +: WORD_W];
            end else begin
                lane_near_data[l*WORD_W +: WORD_W] = '0;
            end
        end
    end

    // ==============================================================
    // Checks
    // ==============================================================
    // One port B requester and one port A requester per bank and cycle
    a_port_b: assert property (@(posedge clk) disable iff (clear)
        !(sample_ready && lane_writes[sample_bank]))
        else $error("crossbar: sample write and lane write-back on bank %0d", sample_bank);

    a_port_a: assert property (@(posedge clk) disable iff (clear)
        !(resout_ready && lane_reads[resout_bank]))
        else $error("crossbar: output read and lane read on bank %0d", resout_bank);

endmodule
