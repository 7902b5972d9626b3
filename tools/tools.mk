# ------------------------------------------------------------------
# tools.mk   Layout tools and their options
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Place and route
# ------------------------------------------------------------------
# The router runs every layout stage. Its databases are its own, so
# stages that hand a layout to the open tools pass it as DEF.
THREADS     := 8
PNR         := laypnr
PNR_FLAGS   := -exit -no_splash -no_init -threads $(THREADS)
PNR_VERSION := $(shell $(PNR) -version 2>/dev/null)

# Commands that OpenROAD lacks stand in hooks that the flow calls.
export PNR_HOOKS := tools/pnr_hooks.tcl

# The router's tree builder spends skew on timing unless bounded.
CTS_TOOL_ARGS := -max_skew 0.3

# ------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------
VIEWER       := openroad
VIEWER_FLAGS := -exit -no_splash -no_init -threads $(THREADS)
VIEWER_ENV   := QT_QPA_PLATFORM=offscreen

# Sign-off's static timing engine, which the views check runs beside
# the router's own.
TIMING_ENGINE       := openroad
TIMING_ENGINE_FLAGS := -exit -no_splash -no_init -threads $(THREADS)

# Checks that read a layout through odb in Python.
ODB_PYTHON   := openroad -python -exit -no_splash -no_init

# ------------------------------------------------------------------
# Layout merge
# ------------------------------------------------------------------
# KLayout's database module in the layout Python.
LAYOUT_PYTHON := $(PYTHON_EXE)
