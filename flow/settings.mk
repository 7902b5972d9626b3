# ------------------------------------------------------------------
# settings.mk   Layout settings by stage
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Design and views
# ------------------------------------------------------------------
export DESIGN       = sic
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export TECH_LEF     = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF       = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export LIB_FILES    = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export RC_TCL       = $(PLATFORM_DIR)/setRC.tcl

export MACRO_BANK   = RM_IHPSG13_2P_256x32_c2_bm_bist
export MACRO_SYMBOL = RM_IHPSG13_1P_256x32_c2_bm_bist
export MACRO_USTATE = RM_IHPSG13_1P_256x64_c2_bm_bist

# A macro's views come from the platform where it has them, else from
# the SRAM library, as sign-off looks them up. Liberty comes from the
# SRAM library first: the platform's copy of the 256x64 view gives the
# read data's capacitance limit in farads, which sign-off mends.
macro_view = $(firstword $(wildcard $(PLATFORM_DIR)/$(1) $(SRAM_DIR)/$(1)))
macro_lib  = $(firstword $(wildcard $(SRAM_DIR)/lib/$(1)_$(2).lib $(PLATFORM_DIR)/lib/$(1)_$(2).lib))
MACROS     = $(MACRO_BANK) $(MACRO_SYMBOL) $(MACRO_USTATE)

export ADDITIONAL_LEFS = $(foreach m,$(MACROS),$(call macro_view,lef/$(m).lef))
export ADDITIONAL_LIBS = $(foreach m,$(MACROS),$(call macro_lib,$(m),slow_1p08V_125C))
export ADDITIONAL_GDS  = $(foreach m,$(MACROS),$(call macro_view,gds/$(m).gds))

# The platform's list. Clock gates come from the RTL alone.
export DONT_USE_CELLS  = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------
# The die is a 4:3 rectangle, so its width sets the whole outline. The
# margins hold the supply buses (north, south) and rings (west, east).
# The first routed pass held 1.817 mm2 of cells and 1.154 mm2 of
# macros, which fill 52% of the core of a die 2,938 um wide. The die
# was frozen there; the checks report utilization against the target.
export DIE_WIDTH          = 2940
export DIE_HEIGHT        := $(shell awk 'BEGIN { printf "%.2f", $(DIE_WIDTH) * 3 / 4 }')
export UTILIZATION_TARGET = 52
# Misses of the project's own checks that stand open, a row each
export PENDING_LIST       = tb/pending
export CORE_MARGIN_X      = 40
export CORE_MARGIN_Y      = 100
export PLACE_SITE         = CoreSite

# ------------------------------------------------------------------
# Macro placement
# ------------------------------------------------------------------
# Gaps in a row of 100 um carry the routes between the outer rows and
# the central band. At 60 um they overflowed the global route.
export MACRO_ROW_ORDER = bank bank symbol
export MACRO_GAP_X     = 100
export MACRO_ROW_GAP   = 80
export USTATE_GAP      = 70

# Keep-outs around each memory. The pin side is wider, so that the pins
# escape ahead of the wrapper registers and hold buffers behind them.
export MACRO_HALO      = 10
export MACRO_PIN_HALO  = 16

# Share of cells in the channels between the outer and inner rows,
# which hold the outer rows' wrapper logic. A band of 16 um past the
# outer rows' pin keep-out, four rows, holds their read registers.
export CHANNEL_DENSITY    = 0.3
export READ_REGISTER_BAND = 16

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------
export IO_PLACER_H      = Metal3
export IO_PLACER_V      = Metal2
export PIN_MIN_DISTANCE = 2
export PIN_PITCH_SOUTH  = 10

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------
# Sized for 100 mW (83 mA at 1.2 V): 19.2 mV of static drop from the
# taps, and currents under 70% of the technology's density limits.
export PDN_VOLTAGE         = 1.2
export PDN_SIZING_POWER    = 0.100
export PDN_DROP_PCT        = 1.6
export PDN_DENSITY_PCT     = 70

export PDN_RAIL_WIDTH      = 0.44
export PDN_M5_WIDTH        = 2.4
export PDN_M5_PITCH        = 151.2
# First Metal5 strap about a quarter pitch into the core, mid-row
export PDN_M5_OFFSET_SHARE = 0.25
export PDN_STRAP_PITCH     = 61.0
export PDN_TM1_WIDTH       = 3.0
export PDN_TAP_STRAP_WIDTH = 12.0
export PDN_WIDE_SPACING    = 5.0
# Metal5 wider than 30 um needs slits (rule Slt.c.M5), so each edge bus
# stays at 28 um.
export PDN_BUS_WIDTH       = 28.0
export PDN_BUS_SPACING     = 5.0
export PDN_BUS_OFFSET      = 6.0
export PDN_MACRO_WIDTH     = 4.0
export PDN_MACRO_PITCH     = 30.0
export PDN_MACRO_OFFSET    = 7.5
# The narrow pair east of the user-state pair starts this far past its
# keep-out and moves by this step until clear of the other net
export PDN_PAIR_STEP       = 1

# Taps of the chip grid, as fractions of the die width.
export TAPS_NORTH          = 1/6 1/2 5/6
export TAPS_SOUTH          = 1/4 3/4
export TAP_PIN_OFFSET      = 25
export TAP_PIN_WIDTH       = 20
export TAP_PIN_DEPTH       = 10

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------
export SCAN_CELL_MAP = sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2 \
                       sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2
export SCAN_CLOCKS   = clk_core:8 clk_fe:1 tck:1
export SCAN_ENABLE   = scan_en
export SCAN_IN       = scan_in
export SCAN_OUT      = scan_out
export SCAN_OUT_GATE = sg13g2_and2_1
export SCAN_BALANCE  = 0.05
export SCAN_COLUMN   = 40

# ------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Read registers stand at most this far along the row from their pin.
export READ_REGISTERS_AT_PINS = 1
export READ_REGISTER_REACH    = 40

# ------------------------------------------------------------------
# Placement repair
# ------------------------------------------------------------------
export PORT_BUFFER_CELL   = sg13g2_buf_4
export SETUP_SLACK_MARGIN = 0.0
export TNS_END_PERCENT    = 100
export MAX_UTILIZATION    = 70

# ------------------------------------------------------------------
# Trial global route
# ------------------------------------------------------------------
export MIN_ROUTING_LAYER        = Metal2
export MAX_ROUTING_LAYER        = TopMetal1
export ROUTING_LAYER_ADJUSTMENT = Metal2:0.65 Metal3:0.5 Metal4:0.15 Metal5:0.15 TopMetal1:0.15

# ------------------------------------------------------------------
# Timing corners after placement
# ------------------------------------------------------------------
export SLOW_LIB_FILES = $(LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(MACROS),$(call macro_lib,$(m),fast_1p32V_m55C))
export TYP_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(foreach m,$(MACROS),$(call macro_lib,$(m),typ_1p20V_25C))

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------
# The trunk runs from clk_core to the core's centre with a buffer at
# least every 1000 um of its length. Each buffer adds about 0.13 ns at
# the slow corner, and 1000 um of Metal5 about 0.02 ns.
export CTS_TRUNK_PORT   = clk_core
export CTS_TRUNK_CELL   = sg13g2_buf_16
export CTS_TRUNK_STEP   = 1000
export CTS_TRUNK_LAYERS = Metal5-TopMetal1

# The cells' fanout limit of 8 binds the clock nets too.
export CTS_ARGS = -sink_clustering_size 8 $(CTS_TOOL_ARGS) \
                  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Memories ahead of the earliest register by more than this get a buffer
# at their clock pin, up to one a round.
export CTS_MEMORY_AHEAD  = 0.03
export CTS_MEMORY_CELL   = sg13g2_buf_2
export CTS_MEMORY_ROUNDS = 2

# ------------------------------------------------------------------
# Repair behind the clock tree
# ------------------------------------------------------------------
export HOLD_SLACK_MARGIN = 0.1

# Percent of each slew and capacitance limit kept in hand: sign-off's
# slow extraction counts 12% more capacitance than the nominal rules.
export LIMIT_MARGIN = 15

# Modes besides the main one, whose paths repair takes in from here on.
export OTHER_MODES = shift:constraints/shift.sdc mbist:constraints/mbist.sdc

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------
export ANTENNA_CELL   = sg13g2_antennanp
export ANTENNA_MARGIN = 10
export GRT_REPAIR     = 1

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------
export ROUTED_REPAIR         = 1
export ROUTED_SETUP_MARGIN   = 0.1
export ROUTED_HOLD_MARGIN    = 0.05
export ROUTED_ANTENNA_MARGIN = 15

# ------------------------------------------------------------------
# Timing ECO on the routed database
# ------------------------------------------------------------------
# The slow corner is timed with sign-off's 12% more capacitance on the
# flow's own extraction, and repaired to a small margin.
export ECO_CAP_FACTOR      = 1.12
export ECO_SETUP_MARGIN    = 0.05

# ------------------------------------------------------------------
# Fill and layout
# ------------------------------------------------------------------
export FILL_CELLS  = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export LAYOUT_TECH = $(PLATFORM_DIR)/sg13g2.lyt
export CELL_GDS    = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds

# ------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------
# The kit's nominal rules, spread by 12% for the slow and fast corners.
export EXTRACTION_RULES     = $(PLATFORM_DIR)/IHP_rcx_patterns.rules
export EXTRACTION_MAX_SCALE = 1.12
export EXTRACTION_MIN_SCALE = 0.88
