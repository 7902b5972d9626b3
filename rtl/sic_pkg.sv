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
    localparam int CORR_W    = 18;    // despread sum over 256 chips
    localparam int TAP_W     = 8;
    localparam int PROD_W    = 26;    // tap times despread sum
    localparam int METRIC_W  = 28;    // weighted metric of one finger
    localparam int SUM_W     = 32;    // combined metric
    localparam int GAIN_W    = 4;
    localparam int PRE_W     = 14;    // regeneration sums of two products
    localparam int REGEN_W   = 9;     // regenerated chip part after rounding
    localparam int UWORD_W   = 64;    // user state word

    // ==============================================================
    // User state layout
    // ==============================================================
    // Word k of user u sits at address {k, u}. Words 0 to 6 hold the
    // host record as pairs of packet words; word 7 holds running state.
    localparam int RUN_WORD  = 7;

    // Load bus kinds, one user state word each
    localparam logic [2:0] LOAD_W01   = 3'd0;   // header and gains
    localparam logic [2:0] LOAD_RUN_A = 3'd1;   // D state, offset, sf_sel
    localparam logic [2:0] LOAD_RUN_B = 3'd2;   // C state
    localparam logic [2:0] LOAD_W23   = 3'd3;   // slot offset and x
    localparam logic [2:0] LOAD_W45   = 3'd4;   // y and delay 0
    localparam logic [2:0] LOAD_FINGER = 3'd5;  // tap f and delay f + 1
    localparam logic [2:0] LOAD_IDLE  = 3'd7;   // lane left out of the group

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
