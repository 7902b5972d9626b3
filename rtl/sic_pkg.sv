// ------------------------------------------------------------------
// sic_pkg.sv   Parameters and widths of the sic block
// ------------------------------------------------------------------

package sic_pkg;

    // ==============================================================
    // Sizes
    // ==============================================================
    localparam int LANES     = 8;
    localparam int USERS     = 20;
    localparam int FINGERS   = 4;
    localparam int BANKS     = 8;
    localparam int HISTORY   = 4;
    localparam int WINDOW    = 512;
    localparam int LOOKAHEAD = 128;
    localparam int FIFO_DEPTH = 16;
    localparam int RES_BUFFER = 16;

    // ==============================================================
    // Widths
    // ==============================================================
    localparam int CHIP_W    = 11;    // residual chip, four window slots
    localparam int ADDR_W    = 8;     // bank word address
    localparam int WORD_W    = 32;    // residual word, symbol store word
    localparam int USER_W    = 5;
    localparam int WIN_W     = 8;     // window number carried in packets
    localparam int LANE_W    = 3;
    localparam int CODE_W    = 25;    // one scrambling register
    localparam int STATE_W   = 2 * CODE_W;
    localparam int NUMBER_W  = 24;    // long code number
    localparam int FRAME_W   = 16;    // chip of a radio frame
    localparam int CORR_W    = 18;    // despread sum over 256 chips
    localparam int TAP_W     = 8;
    localparam int PROD_W    = 26;    // tap times despread sum
    localparam int METRIC_W  = 28;    // weighted metric of one finger
    localparam int SUM_W     = 32;    // combined metric
    localparam int GAIN_W    = 4;
    localparam int PRE_W     = 14;    // regeneration sums of two products
    localparam int REGEN_W   = 9;     // regenerated chip part after rounding
    localparam int UWORD_W   = 64;    // user state word
    localparam int INDEX_W   = 7;     // DPDCH symbol of a window
    localparam int SLOT_W    = 3;     // user of a group

    // ==============================================================
    // Chip ranges
    // ==============================================================
    // Lane j takes chips j R to j R + R - 1 of a job's 512, the last
    // lane the rest. R is odd, so the lanes always meet distinct banks.
    function automatic int range_chips(input int lanes);
        int chips;
        chips = (WINDOW + lanes - 1) / lanes;
        if (chips % 2 == 0) begin
            chips = chips + 1;
        end
        return chips;
    endfunction

    function automatic int last_chips(input int lanes);
        return WINDOW - (lanes - 1) * range_chips(lanes);
    endfunction

    // DPDCH symbols that one range touches at SF 8, ceil((R - 1) / 8) + 1
    function automatic int range_symbols(input int lanes);
        return (range_chips(lanes) + 6) / 8 + 1;
    endfunction

    // ==============================================================
    // Scrambling code
    // ==============================================================
    // x in bits 24:0 and y in 49:25, advanced by a number of chips. For
    // a fixed count this unrolls to a few levels of XOR.
    function automatic logic [49:0] advance(input logic [49:0] state, input int chips);
        logic [24:0] x;
        logic [24:0] y;
        x = state[24:0];
        y = state[49:25];
        for (int i = 0; i < chips; i++) begin
            x = {x[0] ^ x[3], x[24:1]};
            y = {y[0] ^ y[1] ^ y[2] ^ y[3], y[24:1]};
        end
        return {y, x};
    endfunction

    // ==============================================================
    // Radio frames
    // ==============================================================
    // A frame of 38,400 chips is 75 windows. At its first chip the code
    // state is x = {1, number} and y all ones.
    localparam int FRAME_CHIPS   = 38400;
    localparam int FRAME_WINDOWS = FRAME_CHIPS / WINDOW;

    function automatic logic [STATE_W-1:0] frame_start(input logic [NUMBER_W-1:0] number);
        return {{CODE_W{1'b1}}, 1'b1, number};
    endfunction

    // ==============================================================
    // User state layout
    // ==============================================================
    // Word k of user u sits at address {k, u}. Words 0 to 6 hold the
    // host record as pairs of packet words; word 7 holds running state.
    localparam int RUN_WORD  = 7;

    // The epoch word of a user keeps its code number and frame chip
    // across records that keep the code. It takes an address that no
    // user reaches, slots 24 to 31 of words 0 to 2 of memory 0.
    function automatic logic [ADDR_W-1:0] epoch_address(input logic [USER_W-1:0] user);
        return {1'b0, user[4:3], 2'b11, user[2:0]};
    endfunction

    // ==============================================================
    // Status codes
    // ==============================================================
    localparam logic [3:0] ST_CORE_RESET = 4'd1;
    localparam logic [3:0] ST_FE_RESET   = 4'd2;
    localparam logic [3:0] ST_PENDING    = 4'd3;
    localparam logic [3:0] ST_MALFORMED  = 4'd4;
    localparam logic [3:0] ST_FRAMING    = 4'd5;
    localparam logic [3:0] ST_MBIST      = 4'd6;

endpackage
