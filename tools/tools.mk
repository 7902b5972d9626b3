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

# ------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------
VIEWER       := openroad
VIEWER_FLAGS := -exit -no_splash -no_init -threads $(THREADS)
VIEWER_ENV   := QT_QPA_PLATFORM=offscreen

# Checks that read a layout through odb in Python.
ODB_PYTHON   := openroad -python -exit -no_splash -no_init
