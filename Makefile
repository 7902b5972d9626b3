# ------------------------------------------------------------------
# Makefile   Synthesis and layout of the sic block
# ------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

include tools/tools.mk
-include tools/synth.mk
-include tools/sim.mk
include tools/mutants.mk
include flow/settings.mk

export FLOW_DIR    := flow
export NETLIST     ?= build/syn/sic.v
export SDC         ?= constraints/func.sdc
export RESULTS_DIR ?= build/pnr
export REPORTS_DIR := $(RESULTS_DIR)/reports
export VIEWS_DIR   ?= build/views
LOG_DIR            := $(RESULTS_DIR)/logs

.PHONY: ci signoff place floorplan macros pins scan-swap grid global-place scan-stitch repair \
        detail-place def picture congestion ir-drop check-floorplan check-place ci-place clean-pnr FORCE \
        route cts post-cts groute droute fill gds views final-picture extract \
        check-clock-tree check-em check-outline check-route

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
	$(call run_stage,picture,PICTURE_SOURCE=$(RESULTS_DIR)/placed.def PICTURE_TARGET=$@ $(call VIEWER_RUN,picture))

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
# Clock tree, routing and fill
# ------------------------------------------------------------------
# These stages time at the slow, fast and typical corners, with every
# file that the constraints source.
CORNER_VIEWS = $(FAST_LIB_FILES) $(TYP_LIB_FILES) $(SDC) $(filter-out $(SDC),$(wildcard $(dir $(SDC))*.sdc))
LATE_SCRIPTS = $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/timing_summary.tcl $(PNR_HOOKS)

$(eval $(call stage,10_cts,cts,$(RESULTS_DIR)/9_detail_place.odb $(CORNER_VIEWS) $(LATE_SCRIPTS)))
$(eval $(call stage,11_post_cts,post_cts,$(RESULTS_DIR)/10_cts.odb $(CORNER_VIEWS) $(LATE_SCRIPTS)))
$(eval $(call stage,12_groute,global_route,$(RESULTS_DIR)/11_post_cts.odb $(CORNER_VIEWS) $(LATE_SCRIPTS)))
$(eval $(call stage,13_droute,detail_route,$(RESULTS_DIR)/12_groute.odb $(CORNER_VIEWS) $(LATE_SCRIPTS)))
$(eval $(call stage,13b_eco,eco,$(RESULTS_DIR)/13_droute.odb $(FLOW_DIR)/scale_spef.py $(CORNER_VIEWS) $(LATE_SCRIPTS)))
$(eval $(call stage,14_fill,fill,$(RESULTS_DIR)/13b_eco.odb $(CORNER_VIEWS) $(LATE_SCRIPTS),$(RESULTS_DIR)/final.odb))

# The merge reads the DEF, which the generic rule writes from final.odb.
$(RESULTS_DIR)/final.gds.sig: $(RESULTS_DIR)/final.def FORCE
	$(call signature,$(FLOW_DIR)/gds.py tools/tools.mk $(RESULTS_DIR)/final.def $(VIEWS) $(LAYOUT_TECH) \
	  $(CELL_GDS) $(ADDITIONAL_GDS))

$(RESULTS_DIR)/final.gds: $(RESULTS_DIR)/final.gds.sig
	$(call run_stage,15_gds,$(LAYOUT_PYTHON) $(FLOW_DIR)/gds.py $(RESULTS_DIR)/final.def $@)

# Extracted wires of the final layout, one file a corner.
$(eval $(call stage,extract,extract,$(RESULTS_DIR)/final.odb $(CORNER_VIEWS),$(RESULTS_DIR)/final_typ.spef))
$(RESULTS_DIR)/final_slow.spef $(RESULTS_DIR)/final_fast.spef: $(RESULTS_DIR)/final_typ.spef

$(RESULTS_DIR)/final.png.sig: $(RESULTS_DIR)/final.def $(VIEWS) FORCE
	$(call signature,$(FLOW_DIR)/picture.tcl tools/tools.mk $(RESULTS_DIR)/final.def $(VIEWS))

$(RESULTS_DIR)/final.png: $(RESULTS_DIR)/final.png.sig
	$(call run_stage,final_picture,PICTURE_SOURCE=$(RESULTS_DIR)/final.def PICTURE_TARGET=$@ \
	  $(call VIEWER_RUN,picture))

cts:           $(RESULTS_DIR)/10_cts.odb
post-cts:      $(RESULTS_DIR)/11_post_cts.odb
groute:        $(RESULTS_DIR)/12_groute.odb
droute:        $(RESULTS_DIR)/13_droute.odb
eco:           $(RESULTS_DIR)/13b_eco.odb
fill:          $(RESULTS_DIR)/final.odb $(RESULTS_DIR)/final.def
gds:           $(RESULTS_DIR)/final.gds
extract:       $(RESULTS_DIR)/final_typ.spef
final-picture: $(RESULTS_DIR)/final.png
route:         gds views final-picture

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------
CORNERS      := slow fast typ
MODES        ?= func:$(SDC) $(OTHER_MODES)
MODE_SDCS     = $(foreach mode,$(MODES),$(VIEWS_DIR)/$(DESIGN)_$(firstword $(subst :, ,$(mode))).sdc)
SHIFT_SDC     = $(patsubst shift:%,%,$(filter shift:%,$(MODES)))
FUNC_MODELS   = $(foreach corner,$(CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
SHIFT_MODELS  = $(foreach corner,$(CORNERS),$(VIEWS_DIR)/$(DESIGN)_shift_$(corner).lib)
VIEW_FILES    = $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v \
                $(VIEWS_DIR)/$(DESIGN)_grid.def $(MODE_SDCS) $(FUNC_MODELS) $(SHIFT_MODELS) \
                $(foreach corner,$(CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef)

views: $(VIEW_FILES)

$(VIEWS_DIR)/$(DESIGN).gds: $(RESULTS_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN)_%.spef: $(RESULTS_DIR)/final_%.spef
	@mkdir -p $(@D)
	cp $< $@

# Abstract, netlist and supply grid come from one session.
$(VIEWS_DIR)/$(DESIGN).lef: $(RESULTS_DIR)/final.odb $(FLOW_DIR)/handoff.tcl
	@mkdir -p $(@D)
	$(call run_stage,handoff,$(call PNR_RUN,handoff))
$(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_grid.def: $(VIEWS_DIR)/$(DESIGN).lef

# Each timing model is written in a session of its own, with only its
# corner's libraries read. The main models time func mode, which holds
# scan_en low and takes no path from scan_in, so shift has models of
# its own.
MODEL_INPUTS = $(FLOW_DIR)/timing_model.tcl $(CORNER_VIEWS) $(PNR_HOOKS)

$(FUNC_MODELS): $(VIEWS_DIR)/$(DESIGN)_%.lib: $(RESULTS_DIR)/final.odb $(RESULTS_DIR)/final_%.spef $(MODEL_INPUTS)
	@mkdir -p $(@D)
	$(call run_stage,timing_model_$*,MODEL_CORNER=$* MODEL_SDC=$(SDC) MODEL_NAME=$(DESIGN)_$* \
	  $(call PNR_RUN,timing_model))

$(SHIFT_MODELS): $(VIEWS_DIR)/$(DESIGN)_shift_%.lib: $(RESULTS_DIR)/final.odb $(RESULTS_DIR)/final_%.spef \
    $(SHIFT_SDC) $(MODEL_INPUTS)
	@mkdir -p $(@D)
	$(call run_stage,timing_model_shift_$*,MODEL_CORNER=$* MODEL_SDC=$(SHIFT_SDC) MODEL_NAME=$(DESIGN)_shift_$* \
	  $(call PNR_RUN,timing_model))

# Each mode's constraints as the tree has resolved them.
define mode_sdc
$(VIEWS_DIR)/$(DESIGN)_$(1).sdc: $(RESULTS_DIR)/final.odb $(RESULTS_DIR)/final_slow.spef $(FLOW_DIR)/mode_sdc.tcl $(2) \
    $(wildcard $(dir $(2))*.sdc)
	@mkdir -p $$(@D)
	$$(call run_stage,mode_sdc_$(1),MODE_NAME=$(1) MODE_SDC=$(2) $$(call PNR_RUN,mode_sdc))
endef
$(foreach mode,$(MODES),$(eval $(call mode_sdc,$(firstword $(subst :, ,$(mode))),$(lastword $(subst :, ,$(mode))))))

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

# Netlist of the scan-stitched placement, for the equivalence proof.
$(RESULTS_DIR)/placed.v: $(RESULTS_DIR)/7_scan_stitch.odb
	NETLIST_SOURCE=$< NETLIST_TARGET=$@ $(PNR) $(PNR_FLAGS) $(FLOW_DIR)/write_netlist.tcl

# Continuous integration: the bench, mutants and coverage; the bench at
# 6 and 7 lanes; the proof of the lanes' part index; the flow through global placement with its checks; the
# placed netlist proved equal to the RTL; the early sign-off on the
# placed DEF; the model.
ci:
	$(MAKE) signoff-ci
	$(MAKE) check-lanes
	$(MAKE) prove-parts
	$(MAKE) ci-place
	$(MAKE) equiv EQUIV_NETLIST=$(RESULTS_DIR)/placed.v
	$(MAKE) early EARLY_DEF=$(RESULTS_DIR)/placed.def
	python3 model/test_model.py

# The whole sign-off of the routed block and the project's own checks.
# Every check runs; the target fails if any of them failed.
# SIGNOFF_FLAGS adds options such as --record; the core count is pinned.
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=
signoff: route
	status=0; \
	signoff run signoff/sic.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k check-route check-em check-views sim-checks mutant-answers check-throughput check-lanes || status=1; \
	exit $$status

# clk_core insertion delay and skew on the extracted wires.
check-clock-tree: $(RESULTS_DIR)/final.odb $(foreach corner,$(CORNERS),$(RESULTS_DIR)/final_$(corner).spef)
	CHECK_DB=$< CHECK_SPEF=$(RESULTS_DIR)/final_CORNER.spef CHECK_REPORT=$(REPORTS_DIR)/clock_tree.rpt \
	  $(PNR) $(PNR_FLAGS) scripts/check_clock_tree.tcl

# Supply currents of sign-off's IR analysis against the density limits.
EM_DIR ?= build/signoff/$(DESIGN)/ir
check-em: $(RESULTS_DIR)/final.def
	$(ODB_PYTHON) scripts/check_em.py $< $(EM_DIR)

# Static drop maps of the routed grid under sign-off's workload power.
POWER_DIR  ?= build/signoff/$(DESIGN)/power
IR_MAP_DIR ?= $(REPORTS_DIR)/ir_map

$(IR_MAP_DIR)/ir_map.rpt: $(RESULTS_DIR)/final.def $(POWER_DIR)/instances.tsv signoff/sic.toml \
    $(FLOW_DIR)/ir_map.tcl $(VIEWS)
	$(call run_stage,ir_map,IR_MAP_SOURCE=$< IR_MAP_POWER=$(POWER_DIR)/instances.tsv \
	  IR_MAP_SOURCES=signoff/sic.toml IR_MAP_DIR=$(IR_MAP_DIR) $(call VIEWER_RUN,ir_map))

.PHONY: ir-map
ir-map: $(IR_MAP_DIR)/ir_map.rpt

# Outline and utilization of the routed design.
check-outline: $(RESULTS_DIR)/final.def
	$(ODB_PYTHON) scripts/check_outline.py $<

check-route: check-clock-tree check-outline

# Standard-cell area from synthesis to the routed block, by kind of cell.
placed-growth: $(RESULTS_DIR)/final.def
	$(ODB_PYTHON) scripts/placed_growth.py $(SYNTH_DIR)/sic.v $<

# Hand-off views against the routed block: abstract, pins, grid view and
# each corner's func and shift models against the block's own port
# timing in the same mode. A shift model must time every scan port.
VIEWS_CHECK_DIR ?= $(REPORTS_DIR)/views
.PHONY: check-views
check-views:
	python3 scripts/check_views.py --views $(VIEWS_DIR) --results $(RESULTS_DIR) --design $(DESIGN) \
	  --session "$(PNR) $(PNR_FLAGS) $(FLOW_DIR)/port_timing.tcl" --work $(VIEWS_CHECK_DIR) \
	  --engine-session "$(TIMING_ENGINE) $(TIMING_ENGINE_FLAGS) $(FLOW_DIR)/port_timing_engine.tcl" \
	  --func-sdc $(SDC) --shift-sdc $(SHIFT_SDC) --power-config signoff/sic.toml $(VIEW_FILES)

# Layer densities of the routed block before any fill: the kit's density
# deck on the block alone, and the block's own figures per layer and per
# 800 um window (scripts/density.py). The block holds no fill, so the
# deck's minimum rules are expected to fire; the report is for the chip's
# fill. The deck ends non-zero when a rule fires, so its run is judged by
# its log, which density.py reads. About half an hour at 2 threads.
DENSITY_DIR     ?= build/density
DENSITY_THREADS ?= 2
KIT_DENSITY_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
.PHONY: density
density: $(RESULTS_DIR)/final.gds
	rm -rf $(DENSITY_DIR); mkdir -p $(DENSITY_DIR)
	$(LAYOUT_PYTHON) $(KIT_DENSITY_DRC) --path=$< --topcell=$(DESIGN) --run_dir=$(DENSITY_DIR)/kit \
	  --density_only --density_thr=$(DENSITY_THREADS) > $(DENSITY_DIR)/kit.log 2>&1 || true
	$(LAYOUT_PYTHON) scripts/density.py $< $(DESIGN) $(DENSITY_DIR)/density.rpt $(DENSITY_DIR)/kit
	cat $(DENSITY_DIR)/density.rpt

# Proof that each lane reads its symbol-part registers in range whenever
# a part is loaded (scripts/prove_parts.sh), at 6, 7 and 8 lanes. Every
# lane is proved; the target fails unless all are.
PARTS_DIR   ?= build/parts
PARTS_LANES ?= 6 7 8
PARTS_JOBS  ?= 4
.PHONY: prove-parts prove-parts-bad
prove-parts:
	@rm -rf $(PARTS_DIR); mkdir -p $(PARTS_DIR); \
	 for lanes in $(PARTS_LANES); do for index in $$(seq 0 $$((lanes - 1))); do \
	   echo "$$lanes $$index"; done; done > $(PARTS_DIR)/lanes.txt; \
	 xargs -P $(PARTS_JOBS) -L 1 sh -c 'scripts/prove_parts.sh $$0 $$1 $(PARTS_DIR)/l$$0-$$1 600 \
	   > $(PARTS_DIR)/l$$0-$$1.out 2>&1; echo $$? > $(PARTS_DIR)/l$$0-$$1.rc' < $(PARTS_DIR)/lanes.txt; \
	 proved=0; total=0; \
	 while read -r lanes index; do \
	   total=$$((total + 1)); tail -n 1 $(PARTS_DIR)/l$$lanes-$$index.out; \
	   if [ "$$(cat $(PARTS_DIR)/l$$lanes-$$index.rc 2>/dev/null)" = 0 ]; then proved=$$((proved + 1)); fi; \
	 done < $(PARTS_DIR)/lanes.txt; \
	 echo "prove-parts: $$proved of $$total lanes proved"; \
	 [ $$total -gt 0 ] && [ $$proved -eq $$total ]

# The proof on two wrong copies of the lane, each of which must fail with
# a trace: symbols of 4 chips, and an index raised by 2 in the pipeline.
prove-parts-bad:
	@rm -rf $(PARTS_DIR)-bad; mkdir -p $(PARTS_DIR)-bad; \
	 sed "s/(9'd8 << job_sf_sel) - 9'd1/(9'd4 << job_sf_sel) - 9'd1/" rtl/sic_lane.sv > $(PARTS_DIR)-bad/sf4.sv; \
	 sed "s/y_part_d     <= pipe_part_d\[3\];/y_part_d     <= pipe_part_d[3] + 4'd2;/" rtl/sic_lane.sv \
	   > $(PARTS_DIR)-bad/index.sv; \
	 failed=0; \
	 for bad in sf4:40 index:80; do \
	   name=$${bad%:*}; depth=$${bad#*:}; \
	   if cmp -s rtl/sic_lane.sv $(PARTS_DIR)-bad/$$name.sv; then echo "$$name: the change did not apply"; failed=1; continue; fi; \
	   status=0; scripts/prove_parts.sh 8 3 $(PARTS_DIR)-bad/$$name 900 $$depth $(PARTS_DIR)-bad/$$name.sv \
	     > $(PARTS_DIR)-bad/$$name.out 2>&1 || status=$$?; \
	   if [ $$status -eq 1 ]; then echo "$$name: fails, as it must: $$(tail -n 1 $(PARTS_DIR)-bad/$$name.out)"; \
	   else echo "$$name: NOT FAILED (exit $$status): $$(tail -n 1 $(PARTS_DIR)-bad/$$name.out)"; failed=1; fi; \
	 done; \
	 exit $$failed

clean-pnr:
	rm -rf $(RESULTS_DIR)

FORCE:
