// ------------------------------------------------------------------
// sic_tap.sv   IEEE 1149.1 test access port with BIST registers
// ------------------------------------------------------------------

module sic_tap (
    input  logic        tck,
    input  logic        trst_n,
    input  logic        tms,
    input  logic        tdi,
    output logic        tdo,

    input  logic        bist_done,
    input  logic        bist_running,
    input  logic [13:0] bist_fail,
    output logic        bist_sel,
    output logic        bist_start_toggle
);

    // Controller states, coded as in the usual 1149.1 tables
    localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
    localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
    localparam logic [3:0] SELECT_DR        = 4'h7;
    localparam logic [3:0] CAPTURE_DR       = 4'h6;
    localparam logic [3:0] SHIFT_DR         = 4'h2;
    localparam logic [3:0] EXIT1_DR         = 4'h1;
    localparam logic [3:0] PAUSE_DR         = 4'h3;
    localparam logic [3:0] EXIT2_DR         = 4'h0;
    localparam logic [3:0] UPDATE_DR        = 4'h5;
    localparam logic [3:0] SELECT_IR        = 4'h4;
    localparam logic [3:0] CAPTURE_IR       = 4'hE;
    localparam logic [3:0] SHIFT_IR         = 4'hA;
    localparam logic [3:0] EXIT1_IR         = 4'h9;
    localparam logic [3:0] PAUSE_IR         = 4'hB;
    localparam logic [3:0] EXIT2_IR         = 4'h8;
    localparam logic [3:0] UPDATE_IR        = 4'hD;

    // Instructions
    localparam logic [3:0] IDCODE       = 4'b0001;
    localparam logic [3:0] MBIST_CTRL   = 4'b0010;
    localparam logic [3:0] MBIST_STATUS = 4'b0011;

    localparam logic [31:0] IDCODE_VALUE = 32'h151C0001;

    logic [3:0]  state;
    logic [3:0]  state_next;
    logic [3:0]  instruction;
    logic [3:0]  instruction_next;
    logic [3:0]  instruction_shift;
    logic [3:0]  instruction_shift_next;
    logic [31:0] data_shift;
    logic [31:0] data_shift_next;
    logic [31:0] data_shifted;
    logic [15:0] status;

    // ------------------------------------------------------------------
    // Controller
    // ------------------------------------------------------------------
    always_comb begin
        case (state)
            TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
            SELECT_DR:        state_next = tms ? SELECT_IR        : CAPTURE_DR;
            CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
            SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
            EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
            PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
            EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
            UPDATE_DR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
            SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
            SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
            EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
            PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
            EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
            UPDATE_IR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
            default:          state_next = TEST_LOGIC_RESET;
        endcase
    end

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= state_next;
        end
    end

    // ------------------------------------------------------------------
    // Instruction register
    // ------------------------------------------------------------------
    always_comb begin
        instruction_next       = instruction;
        instruction_shift_next = instruction_shift;
        case (state)
            TEST_LOGIC_RESET: instruction_next       = IDCODE;
            CAPTURE_IR:       instruction_shift_next = 4'b0001;
            SHIFT_IR:         instruction_shift_next = {tdi, instruction_shift[3:1]};
            UPDATE_IR:        instruction_next       = instruction_shift;
            default:          ;
        endcase
    end

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            instruction_shift <= 4'b0001;
            instruction       <= IDCODE;
        end else begin
            instruction_shift <= instruction_shift_next;
            instruction       <= instruction_next;
        end
    end

    // ------------------------------------------------------------------
    // Data registers
    // ------------------------------------------------------------------
    // BIST status from clk_core
    sic_sync #(
        .WIDTH (16)
    ) u_status_sync (
        .clk   (tck),
        .rst_n (trst_n),
        .d     ({bist_running, bist_done, bist_fail}),
        .q     (status)
    );

    // One shift register serves every data register, shifted at its length
    always_comb begin
        case (instruction)
            IDCODE:       data_shifted = {tdi, data_shift[31:1]};
            MBIST_CTRL:   data_shifted = {30'd0, tdi, data_shift[1]};
            MBIST_STATUS: data_shifted = {16'd0, tdi, data_shift[15:1]};
            default:      data_shifted = {31'd0, tdi};
        endcase
    end

    always_comb begin
        data_shift_next = data_shift;
        if (state == CAPTURE_DR) begin
            case (instruction)
                IDCODE:       data_shift_next = IDCODE_VALUE;
                MBIST_CTRL:   data_shift_next = {31'd0, bist_sel};
                MBIST_STATUS: data_shift_next = {16'd0, status};
                default:      data_shift_next = '0;
            endcase
        end else if (state == SHIFT_DR) begin
            data_shift_next = data_shifted;
        end
    end

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            data_shift <= '0;
        end else begin
            data_shift <= data_shift_next;
        end
    end

    // BIST control. Test-Logic-Reset keeps the select, so only trst_n ends
    // a memory test. A start is sent only together with select = 1.
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            bist_sel          <= 1'b0;
            bist_start_toggle <= 1'b0;
        end else if (state == UPDATE_DR && instruction == MBIST_CTRL) begin
            bist_sel <= data_shift[0];
            if (data_shift[1] && data_shift[0]) begin
                bist_start_toggle <= !bist_start_toggle;
            end
        end
    end

    // ------------------------------------------------------------------
    // Test data output
    // ------------------------------------------------------------------
    always_ff @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tdo <= 1'b0;
        end else if (state == SHIFT_IR) begin
            tdo <= instruction_shift[0];
        end else if (state == SHIFT_DR) begin
            tdo <= data_shift[0];
        end else begin
            tdo <= 1'b0;
        end
    end

endmodule
