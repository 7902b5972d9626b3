# ------------------------------------------------------------------
# synth.mk   Synthesis, equivalence and sign-off targets
# ------------------------------------------------------------------

PDK_ROOT       ?= /opt/pdk
KIT_LIBS       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MEMORIES       := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
SLOW_LIBERTY   := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(foreach memory,$(MEMORIES),$(KIT_LIBS)/sg13g2_sram/lib/$(memory)_slow_1p08V_125C.lib)

RTL_FILES      := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS    := $(wildcard constraints/*.sdc)

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------
SYNTH_DIR      := build/syn
SYNTH_SDC      := constraints/func.sdc
SYNTH_THREADS  ?= 8
LANES          ?= -

.PHONY: synth
synth: $(SYNTH_DIR)/sic.v

# The settings file changes only when its text does, so a new lane count
# or file list redoes synthesis and nothing else does.
$(SYNTH_DIR)/settings.txt: FORCE
	@mkdir -p $(@D)
	@echo "lanes $(LANES) threads $(SYNTH_THREADS) files $(RTL_FILES)" > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(SYNTH_DIR)/sic.v: $(SYNTH_DIR)/settings.txt tools/synth.tcl tools/synth_libraries.tcl design.json $(RTL_FILES) $(CONSTRAINTS)
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(SYNTH_THREADS) $(LANES) $(RTL_FILES) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log || true

.PHONY: FORCE
FORCE:

# Area by unit: synthesis with every module kept, and its table of cells,
# area and registers by unit (run record 013).
UNITS_DIR      := build/units

.PHONY: synth-units
synth-units: $(UNITS_DIR)/units.txt
	python3 tools/unit_table.py $< "$$(git describe --always --dirty) at lanes $(LANES)"

$(UNITS_DIR)/settings.txt: FORCE
	@mkdir -p $(@D)
	@echo "lanes $(LANES) files $(RTL_FILES)" > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(UNITS_DIR)/units.txt: $(UNITS_DIR)/settings.txt tools/synth_units.tcl tools/synth_libraries.tcl design.json \
                        $(RTL_FILES) $(CONSTRAINTS)
	@mkdir -p $(@D)
	gatesyn tools/synth_units.tcl $(UNITS_DIR) $(SYNTH_SDC) $(SYNTH_THREADS) $(LANES) $(RTL_FILES) \
	    > $(UNITS_DIR)/synth.log 2>&1 || { tail -n 30 $(UNITS_DIR)/synth.log; exit 1; }

# ------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------
# The synthesized netlist is proved against the RTL. A layout netlist is
# proved against the synthesized one register by register, since layout
# keeps every register name; the two proofs together tie it to the RTL.
# The checker refuses paths through links and inputs in its own folder, so
# each job runs in the real build folder with its inputs one level down.
# The scan outputs are taken off every design, since stitching rewires them.
# The first job holds each x of the reference free, the checker's default,
# so the netlist has to agree whatever an x holds. Every multiplexer of the
# RTL has a value for every select, and the lanes' part read gives 0 past
# the last part, so the reference holds no x (no "x Const" or "x MemRead"
# finding).
EQUIV_DIR      := build/eq
EQUIV_NETLIST  ?= $(SYNTH_DIR)/sic.v
EQUIV_THREADS  ?= 4
EQUIV_WALL_S   ?= 3600
LANES_OPTION   := $(if $(filter -,$(LANES)),,-G LANES=$(LANES))
comma          := ,
empty          :=
space          := $(empty) $(empty)
EQUIV_LIBERTY  := [$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(SLOW_LIBERTY))))]

RTL_INPUTS     := input_paths:\n  - ['in/ref.v', 'in/ref.v.boxes']\n  - ['in/net.v', 'in/ref.v.boxes']
RTL_CLAIM      := mode: replace\ncoarse_cells: true\nhints: ['in/stages']
LAYOUT_INPUTS  := input_paths: ['in/golden.v', 'in/net.v']
LAYOUT_CLAIM   := registers: paired

STRIP_SCAN_OUT := perl -0pe 's/(module\s+sic\s*\([^;]*?)\s*,\s*scan_out\b/$$1/s; s/\boutput\s+(\[9:0\]\s*)?scan_out\s*;/wire $$1scan_out;/'

# equiv_job(folder, inputs, claim): writes the job and runs it; only exit 0 passes
define equiv_job
	sed -e "s|@INPUTS@|$($(2))|; s|@CLAIM@|$($(3))|; s|@LIBERTY@|$(EQUIV_LIBERTY)|" \
	    -e "s|@THREADS@|$(EQUIV_THREADS)|; s|@WALL_S@|$(EQUIV_WALL_S)|" tools/eqcheck.yaml.in > $(1)/job.yaml
	status=0; (cd $$(realpath $(1)) && eqcheck --config job.yaml > eqcheck.log 2>&1) || status=$$?; \
	    tail -n 1 $(1)/eqcheck.log; \
	    if [ $$status -ne 0 ]; then echo "$(1): equivalence not proved (exit $$status)"; exit 1; fi
endef

.PHONY: equiv
equiv: $(SYNTH_DIR)/sic.v $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/rtl/in
	gatesyn ref --top sic $(addprefix --lib ,$(SLOW_LIBERTY)) --remove-port scan_out $(LANES_OPTION) \
	    --findings $(EQUIV_DIR)/rtl/in/findings.txt -o $(EQUIV_DIR)/rtl/in/ref.v $(RTL_FILES) \
	    > $(EQUIV_DIR)/rtl/ref.log 2>&1 || { tail -n 30 $(EQUIV_DIR)/rtl/ref.log; exit 1; }
	$(STRIP_SCAN_OUT) $(SYNTH_DIR)/sic.v > $(EQUIV_DIR)/rtl/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/rtl/in/stages
	$(call equiv_job,$(EQUIV_DIR)/rtl,RTL_INPUTS,RTL_CLAIM)
ifneq ($(abspath $(EQUIV_NETLIST)),$(abspath $(SYNTH_DIR)/sic.v))
	mkdir -p $(EQUIV_DIR)/layout/in
	$(STRIP_SCAN_OUT) $(SYNTH_DIR)/sic.v > $(EQUIV_DIR)/layout/in/golden.v
	$(STRIP_SCAN_OUT) $(EQUIV_NETLIST) > $(EQUIV_DIR)/layout/in/net.v
	$(call equiv_job,$(EQUIV_DIR)/layout,LAYOUT_INPUTS,LAYOUT_CLAIM)
endif

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------
EARLY_DEF      ?= build/pnr/placed.def

.PHONY: early signoff-quick
early: $(EARLY_DEF)
	signoff run signoff/sic.toml --early $(EARLY_DEF)

signoff-quick:
	signoff run signoff/sic.toml --only lock,design,bench

# The run that CI makes on every landing, in a folder of its own.
.PHONY: signoff-ci
signoff-ci:
	signoff run signoff/sic.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff -j 4

# ------------------------------------------------------------------
# Supply taps
# ------------------------------------------------------------------
# The layout flow places the tap pins and lists them in its floorplan
# figures; the sign-off sources are copied from there.
FLOORPLAN_FIGURES ?= build/pnr/floorplan.json

define POWER_SOURCES
import json, re, sys
taps = json.load(open(sys.argv[1]))["taps"]
def points(net):
    return "".join(f'    ["{tap["layer"]}", {tap["x"]:7.2f}, {tap["y"]:7.2f}],\n' for tap in taps if tap["net"] == net)
path = "signoff/sic.toml"
text = open(path).read()
for net in ("VDD", "VSS"):
    block = f"sources.{net} = [\n{points(net)}]\n"
    text = re.sub(rf"^sources\.{net} = \[\n(?:.*\n)*?\]\n", block, text, count=1, flags=re.M)
open(path, "w").write(text)
endef
export POWER_SOURCES

.PHONY: power-sources
power-sources: $(FLOORPLAN_FIGURES)
	python3 -c "$$POWER_SOURCES" $(FLOORPLAN_FIGURES)
	signoff validate signoff/sic.toml
