# ------------------------------------------------------------------
# Makefile   Synthesis and layout of the sic block
# ------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

include tools/tools.mk
-include tools/synth.mk
include flow/settings.mk

export FLOW_DIR    := flow
export NETLIST     ?= build/syn/sic.v
export SDC         ?= constraints/func.sdc
export RESULTS_DIR ?= build/pnr
export REPORTS_DIR := $(RESULTS_DIR)/reports
LOG_DIR            := $(RESULTS_DIR)/logs

.PHONY: place floorplan macros pins scan-swap grid global-place scan-stitch repair \
        detail-place def picture congestion ir-drop check-floorplan check-place ci-place clean-pnr FORCE

.DEFAULT_GOAL := place
place: def picture congestion ir-drop check-floorplan check-place

# ------------------------------------------------------------------
# Stage machinery
# ------------------------------------------------------------------
# A stage runs again only when the content of its inputs changes: its
# signature holds the sums of its files and of the flow scripts they
# source, and the values of the settings that these scripts read, less
# the folders, so that a copied results folder is taken as it is. The
# signature is rewritten only when this differs.
define signature
	@mkdir -p $(@D)
	@set +e; \
	 files="$(1) $$(grep -ho 'FLOW_DIR)/[a-z_]*\.tcl' $(filter %.tcl,$(1)) | sed 's|FLOW_DIR)|$(FLOW_DIR)|' | sort -u)"; \
	 scripts=$$(echo $$files | tr ' ' '\n' | grep -E '\.(tcl|py)$$'); \
	 names=$$(grep -ohE 'env\([A-Z_0-9]+\)|(environ|setting)\(?\["?[A-Z_0-9]+' $$scripts | grep -oE '[A-Z_0-9]{2,}' | sort -u); \
	 set -e; \
	 { sha256sum $$files | cut -d' ' -f1; \
	   for name in $$names; do case $$name in *_DIR) ;; *) echo "$$name=$${!name}" ;; esac; done; } \
	 | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Each stage keeps its log and its run time in seconds.
define run_stage
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	@echo "stage $(1)"
	@start=$$(date +%s); \
	 $(2) > $(LOG_DIR)/$(1).log 2>&1 || { tail -20 $(LOG_DIR)/$(1).log; exit 1; }; \
	 echo "$(1) $$(( $$(date +%s) - start ))" > $(LOG_DIR)/$(1).time
	@echo "stage $(1) took $$(cut -d' ' -f2 $(LOG_DIR)/$(1).time) s"
endef

PNR_RUN    = $(PNR) $(PNR_FLAGS) $(FLOW_DIR)/$(1).tcl
VIEWER_RUN = $(VIEWER_ENV) $(VIEWER) $(VIEWER_FLAGS) $(FLOW_DIR)/$(1).tcl
COMMON     = tools/tools.mk $(LIB_FILES) $(ADDITIONAL_LIBS) $(RC_TCL)
VIEWS      = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

# stage(name, script, inputs, output): a stage of the router
define stage
$(RESULTS_DIR)/$(1).sig: $(3) FORCE
	$$(call signature,$(FLOW_DIR)/$(2).tcl $(COMMON) $(3))

$(or $(4),$(RESULTS_DIR)/$(1).odb): $(RESULTS_DIR)/$(1).sig
	$$(call run_stage,$(1),$$(call PNR_RUN,$(2)))
endef

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------
$(eval $(call stage,1_floorplan,floorplan,$(NETLIST) $(VIEWS)))
$(eval $(call stage,2_macros,macros,$(RESULTS_DIR)/1_floorplan.odb))
$(eval $(call stage,3_pins,pins,$(RESULTS_DIR)/2_macros.odb))
$(eval $(call stage,4_scan_swap,scan_swap,$(RESULTS_DIR)/3_pins.odb))
$(eval $(call stage,5_grid,grid,$(RESULTS_DIR)/4_scan_swap.odb))
$(eval $(call stage,6_global_place,global_place,$(RESULTS_DIR)/5_grid.odb $(SDC)))
$(eval $(call stage,7_scan_stitch,scan_stitch,$(RESULTS_DIR)/6_global_place.odb $(SDC)))
$(eval $(call stage,8_repair,repair,$(RESULTS_DIR)/7_scan_stitch.odb $(SDC)))
$(eval $(call stage,9_detail_place,detail_place,$(RESULTS_DIR)/8_repair.odb $(SDC)))

floorplan:    $(RESULTS_DIR)/1_floorplan.odb
macros:       $(RESULTS_DIR)/2_macros.odb
pins:         $(RESULTS_DIR)/3_pins.odb
scan-swap:    $(RESULTS_DIR)/4_scan_swap.odb
grid:         $(RESULTS_DIR)/5_grid.odb
global-place: $(RESULTS_DIR)/6_global_place.odb
scan-stitch:  $(RESULTS_DIR)/7_scan_stitch.odb
repair:       $(RESULTS_DIR)/8_repair.odb
detail-place: $(RESULTS_DIR)/9_detail_place.odb

# ------------------------------------------------------------------
# Placed layout, DEF and pictures
# ------------------------------------------------------------------
$(RESULTS_DIR)/placed.odb: $(RESULTS_DIR)/9_detail_place.odb
	cp $< $@

$(RESULTS_DIR)/%.def.sig: $(RESULTS_DIR)/%.odb FORCE
	$(call signature,$(FLOW_DIR)/write_def.tcl $(COMMON) $<)

$(RESULTS_DIR)/%.def: $(RESULTS_DIR)/%.def.sig
	$(call run_stage,$*_def,DEF_SOURCE=$(RESULTS_DIR)/$*.odb DEF_TARGET=$@ $(call PNR_RUN,write_def))

$(RESULTS_DIR)/placed.png.sig: $(RESULTS_DIR)/placed.def $(VIEWS) FORCE
	$(call signature,$(FLOW_DIR)/picture.tcl tools/tools.mk $(RESULTS_DIR)/placed.def $(VIEWS))

$(RESULTS_DIR)/placed.png: $(RESULTS_DIR)/placed.png.sig
	$(call run_stage,picture,$(call VIEWER_RUN,picture))

# The trial global route keeps its segments and overflow for the map.
$(eval $(call stage,congestion,congestion,$(RESULTS_DIR)/placed.odb $(SDC),$(RESULTS_DIR)/route_segments.txt))

$(RESULTS_DIR)/congestion.png.sig: $(RESULTS_DIR)/placed.def $(RESULTS_DIR)/route_segments.txt FORCE
	$(call signature,$(FLOW_DIR)/congestion_map.py tools/tools.mk $(RESULTS_DIR)/placed.def \
	  $(RESULTS_DIR)/route_segments.txt $(REPORTS_DIR)/congestion.rpt $(VIEWS))

$(RESULTS_DIR)/congestion.png: $(RESULTS_DIR)/congestion.png.sig
	$(call run_stage,congestion_map,$(ODB_PYTHON) $(FLOW_DIR)/congestion_map.py $(RESULTS_DIR)/placed.def \
	  $(RESULTS_DIR)/route_segments.txt $(REPORTS_DIR)/congestion.rpt $@)

# Static drop of the grid at the sizing power.
$(eval $(call stage,ir_drop,ir_drop,$(RESULTS_DIR)/placed.odb $(SDC),$(REPORTS_DIR)/ir_drop.rpt))

def:        $(RESULTS_DIR)/placed.def
picture:    $(RESULTS_DIR)/placed.png
congestion: $(RESULTS_DIR)/congestion.png
ir-drop:    $(REPORTS_DIR)/ir_drop.rpt

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------
# Floorplan and scan targets of the placed layout.
check-floorplan: $(RESULTS_DIR)/placed.def
	$(ODB_PYTHON) scripts/check_floorplan.py $<

# Constraints, macros and supplies of the placed layout.
check-place: $(RESULTS_DIR)/placed.odb
	CHECK_DB=$< CHECK_LEGAL=1 $(PNR) $(PNR_FLAGS) $(FLOW_DIR)/check_place.tcl

# CI runs the flow through the first global placement and its scan
# chains, and fails on an unconstrained endpoint, a constraint that
# matches nothing, an illegal macro or an unconnected supply. It then
# holds the legal placement to the floorplan and scan targets.
ci-place: $(RESULTS_DIR)/7_scan_stitch.odb
	CHECK_DB=$< CHECK_LEGAL=0 $(PNR) $(PNR_FLAGS) $(FLOW_DIR)/check_place.tcl
	$(MAKE) check-floorplan

clean-pnr:
	rm -rf $(RESULTS_DIR)

FORCE:
