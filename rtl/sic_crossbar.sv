// ------------------------------------------------------------------
// sic_crossbar.sv   Lane to bank routing and hazard forwarding
// ------------------------------------------------------------------

module sic_crossbar
    import sic_pkg::ADDR_W, sic_pkg::WORD_W, sic_pkg::BANKS;
#(
    parameter int LANES = sic_pkg::LANES
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      clear,

    // lanes
    input  logic [LANES-1:0]          lane_rd_valid,
    input  logic [LANES*3-1:0]        lane_rd_bank,
    input  logic [LANES*ADDR_W-1:0]   lane_rd_addr,
    input  logic [LANES-1:0]          lane_valid_2,
    input  logic [LANES*3-1:0]        lane_bank_2,
    input  logic [LANES*ADDR_W-1:0]   lane_addr_2,
    input  logic [LANES-1:0]          lane_valid_3,
    input  logic [LANES*3-1:0]        lane_bank_3,
    input  logic [LANES*ADDR_W-1:0]   lane_addr_3,
    output logic [LANES*WORD_W-1:0]   lane_rd_data,
    output logic [LANES-1:0]          lane_fwd_near,
    output logic [LANES*WORD_W-1:0]   lane_near_data,
    input  logic [LANES-1:0]          lane_wr_valid,
    input  logic [LANES*3-1:0]        lane_wr_bank,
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

    // ==============================================================
    // Lane order on the banks
    // ==============================================================
    // All lanes at one stage hold chips of one job, lane l the chip
    // l R on from lane 0. Lane l therefore stands in slot l R mod 8,
    // which is fixed wiring, and the slots meet the banks rotated by the
    // bank of lane 0 at that stage. R is odd, so the slots are distinct.
    localparam int RANGE  = sic_pkg::range_chips(LANES);
    localparam int STRIDE = RANGE % BANKS;
    localparam int READ_W  = 1 + ADDR_W;
    localparam int WRITE_W = 1 + ADDR_W + WORD_W;

    function automatic int slot_of(input int lane);
        return (lane * STRIDE) % BANKS;
    endfunction

    logic [2:0] lead_read;
    logic [2:0] lead_2;
    logic [2:0] lead_3;
    logic [2:0] lead_write;

    assign lead_read  = lane_rd_bank[2:0];
    assign lead_2     = lane_bank_2[2:0];
    assign lead_3     = lane_bank_3[2:0];
    assign lead_write = lane_wr_bank[2:0];

    // Slot vectors of each stage
    logic [READ_W-1:0]  read_slot  [BANKS];
    logic [READ_W-1:0]  next_slot  [BANKS];
    logic [WRITE_W-1:0] write_slot [BANKS];

    always_comb begin
        for (int v = 0; v < BANKS; v++) begin
            read_slot[v]  = '0;
            next_slot[v]  = '0;
            write_slot[v] = '0;
        end
        for (int l = 0; l < LANES; l++) begin
            read_slot[slot_of(l)]  = {lane_rd_valid[l], lane_rd_addr[l*ADDR_W +: ADDR_W]};
            next_slot[slot_of(l)]  = {lane_valid_3[l], lane_addr_3[l*ADDR_W +: ADDR_W]};
            write_slot[slot_of(l)] = {lane_wr_valid[l], lane_wr_addr[l*ADDR_W +: ADDR_W],
                                      lane_wr_data[l*WORD_W +: WORD_W]};
        end
    end

    // Slot v to bank v + k, in three steps of 1, 2 and 4
    function automatic logic [BANKS*WRITE_W-1:0] to_banks(input logic [BANKS*WRITE_W-1:0] slots,
                                                         input logic [2:0] k);
        logic [BANKS*WRITE_W-1:0] step_1;
        logic [BANKS*WRITE_W-1:0] step_2;
        step_1 = k[0] ? {slots[7*WRITE_W-1:0], slots[8*WRITE_W-1:7*WRITE_W]} : slots;
        step_2 = k[1] ? {step_1[6*WRITE_W-1:0], step_1[8*WRITE_W-1:6*WRITE_W]} : step_1;
        return k[2] ? {step_2[4*WRITE_W-1:0], step_2[8*WRITE_W-1:4*WRITE_W]} : step_2;
    endfunction

    // Bank v + k to slot v
    function automatic logic [BANKS*WRITE_W-1:0] to_slots(input logic [BANKS*WRITE_W-1:0] banks,
                                                         input logic [2:0] k);
        logic [BANKS*WRITE_W-1:0] step_1;
        logic [BANKS*WRITE_W-1:0] step_2;
        step_1 = k[0] ? {banks[1*WRITE_W-1:0], banks[8*WRITE_W-1:1*WRITE_W]} : banks;
        step_2 = k[1] ? {step_1[2*WRITE_W-1:0], step_1[8*WRITE_W-1:2*WRITE_W]} : step_1;
        return k[2] ? {step_2[4*WRITE_W-1:0], step_2[8*WRITE_W-1:4*WRITE_W]} : step_2;
    endfunction

    // ==============================================================
    // Port A: lane reads and residual output reads
    // ==============================================================
    logic [BANKS*WRITE_W-1:0] read_packed;
    logic [BANKS*WRITE_W-1:0] read_banked;
    logic [BANKS-1:0]         lane_reads;
    logic [ADDR_W-1:0]        read_addr [BANKS];

    always_comb begin
        for (int v = 0; v < BANKS; v++) begin
            read_packed[v*WRITE_W +: WRITE_W] = WRITE_W'({read_slot[v], {WORD_W{1'b0}}});
        end
        read_banked = to_banks(read_packed, lead_read);
        for (int b = 0; b < BANKS; b++) begin
            lane_reads[b] = read_banked[b*WRITE_W + WRITE_W - 1];
            read_addr[b]  = read_banked[b*WRITE_W + WORD_W +: ADDR_W];
        end
    end

    assign resout_ready = resout_valid & ~lane_reads[resout_bank];

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            if (lane_reads[b]) begin
                bank_a_ren[b]                   = 1'b1;
                bank_a_addr[b*ADDR_W +: ADDR_W] = read_addr[b];
            end else begin
                bank_a_ren[b]                   = resout_valid & (resout_bank == 3'(b));
                bank_a_addr[b*ADDR_W +: ADDR_W] = resout_addr;
            end
        end
    end

    // ==============================================================
    // Port B: lane write-back and sample writes
    // ==============================================================
    logic [BANKS*WRITE_W-1:0] write_packed;
    logic [BANKS*WRITE_W-1:0] write_banked;
    logic [BANKS*WRITE_W-1:0] next_packed;
    logic [BANKS*WRITE_W-1:0] next_banked;
    logic [BANKS-1:0]         lane_writes;
    logic [ADDR_W-1:0]        write_addr [BANKS];
    logic [WORD_W-1:0]        write_data [BANKS];

    always_comb begin
        for (int v = 0; v < BANKS; v++) begin
            write_packed[v*WRITE_W +: WRITE_W] = write_slot[v];
            next_packed[v*WRITE_W +: WRITE_W]  = WRITE_W'({next_slot[v], {WORD_W{1'b0}}});
        end
        write_banked = to_banks(write_packed, lead_write);
        next_banked  = to_banks(next_packed, lead_3);
        for (int b = 0; b < BANKS; b++) begin
            lane_writes[b] = write_banked[b*WRITE_W + WRITE_W - 1];
            write_addr[b]  = write_banked[b*WRITE_W + WORD_W +: ADDR_W];
            write_data[b]  = write_banked[b*WRITE_W +: WORD_W];
        end
    end

    // Sample writes never touch the chips that lanes use, so they only
    // wait for a cycle in which no lane writes back to their bank.
    assign sample_ready = sample_valid & ~lane_writes[sample_bank];

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            if (lane_writes[b]) begin
                bank_b_wen[b]                    = 1'b1;
                bank_b_addr[b*ADDR_W +: ADDR_W]  = write_addr[b];
                bank_b_wdata[b*WORD_W +: WORD_W] = write_data[b];
            end else begin
                bank_b_wen[b]                    = sample_valid & (sample_bank == 3'(b));
                bank_b_addr[b*ADDR_W +: ADDR_W]  = sample_addr;
                bank_b_wdata[b*WORD_W +: WORD_W] = sample_data;
            end
        end
    end

    // ==============================================================
    // Read data back to the lanes, with the hazard check
    // ==============================================================
    // A cancel job can read a chip that the job before wrote one to
    // four cycles earlier. Writes that land up to the read's capture
    // edge are in the bank's memory or its history. A write that lands
    // on the return edge is on port B while the data returns and takes
    // the place of the bank word. A write that lands on the subtract
    // edge is one stage before port B then, so the match is registered
    // and the lane takes the port B word in its subtraction. Each
    // compare is made with the write on the reader's own bank, since
    // the job before stands on other banks.
    logic [BANKS*WRITE_W-1:0] data_banked;
    logic [BANKS*WRITE_W-1:0] data_slots;
    logic [BANKS*WRITE_W-1:0] far_slots;
    logic [BANKS*WRITE_W-1:0] next_slots;
    logic [BANKS*WRITE_W-1:0] near_slots;
    logic [LANES-1:0]         far_match;
    logic [LANES-1:0]         near_match;

    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            data_banked[b*WRITE_W +: WRITE_W] = WRITE_W'(bank_a_rdata[b*WORD_W +: WORD_W]);
        end
        data_slots = to_slots(data_banked, lead_2);
        far_slots  = to_slots(write_banked, lead_2);
        next_slots = to_slots(next_banked, lead_2);
        near_slots = to_slots(write_banked, lead_3);
    end

    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            logic [WRITE_W-1:0] far;
            logic [WRITE_W-1:0] next;
            logic [ADDR_W-1:0]  addr;
            far  = far_slots[slot_of(l)*WRITE_W +: WRITE_W];
            next = next_slots[slot_of(l)*WRITE_W +: WRITE_W];
            addr = lane_addr_2[l*ADDR_W +: ADDR_W];
            far_match[l]  = lane_valid_2[l] & far[WRITE_W-1] & (far[WORD_W +: ADDR_W] == addr);
            near_match[l] = lane_valid_2[l] & next[WRITE_W-1] & (next[WORD_W +: ADDR_W] == addr);
            lane_near_data[l*WORD_W +: WORD_W] = near_slots[slot_of(l)*WRITE_W +: WORD_W];
        end
    end

    always_ff @(posedge clk) begin
        for (int l = 0; l < LANES; l++) begin
            if (far_match[l]) begin
                lane_rd_data[l*WORD_W +: WORD_W] <= far_slots[slot_of(l)*WRITE_W +: WORD_W];
            end else begin
                lane_rd_data[l*WORD_W +: WORD_W] <= data_slots[slot_of(l)*WRITE_W +: WORD_W];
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

    // ==============================================================
    // Checks
    // ==============================================================
    // Every lane meets the bank its slot gives, so one lane per bank
    for (genvar l = 1; l < LANES; l++) begin : g_check
        a_read_bank: assert property (@(posedge clk) disable iff (clear)
            lane_rd_valid[l] |-> lane_rd_bank[l*3 +: 3] == 3'(lead_read + 3'(slot_of(l))))
            else $error("crossbar: lane %0d reads bank %0d off its slot", l, lane_rd_bank[l*3 +: 3]);

        a_return_bank: assert property (@(posedge clk) disable iff (clear)
            lane_valid_2[l] |-> lane_bank_2[l*3 +: 3] == 3'(lead_2 + 3'(slot_of(l))))
            else $error("crossbar: lane %0d returns from bank %0d off its slot", l, lane_bank_2[l*3 +: 3]);

        a_write_bank: assert property (@(posedge clk) disable iff (clear)
            lane_wr_valid[l] |-> lane_wr_bank[l*3 +: 3] == 3'(lead_write + 3'(slot_of(l))))
            else $error("crossbar: lane %0d writes bank %0d off its slot", l, lane_wr_bank[l*3 +: 3]);
    end

    // A write on the reader's bank and chip in its subtract cycle is the
    // one that the registered match named.
    for (genvar l = 0; l < LANES; l++) begin : g_near
        logic [WRITE_W-1:0] landing;

        assign landing = near_slots[slot_of(l)*WRITE_W +: WRITE_W];

        a_near: assert property (@(posedge clk) disable iff (clear)
            (lane_valid_3[l] && landing[WRITE_W-1] && landing[WORD_W +: ADDR_W] == lane_addr_3[l*ADDR_W +: ADDR_W])
            |-> lane_fwd_near[l])
            else $error("crossbar: lane %0d misses the write landing on its chip", l);
    end

    a_port_b: assert property (@(posedge clk) disable iff (clear)
        !(sample_ready && lane_writes[sample_bank]))
        else $error("crossbar: sample write and lane write-back on bank %0d", sample_bank);

    a_port_a: assert property (@(posedge clk) disable iff (clear)
        !(resout_ready && lane_reads[resout_bank]))
        else $error("crossbar: output read and lane read on bank %0d", resout_bank);

endmodule
