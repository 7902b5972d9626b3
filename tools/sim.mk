# ------------------------------------------------------------------
# sim.mk   Simulator runs on the RTL and the netlists
# ------------------------------------------------------------------

PDK_ROOT      ?= /opt/pdk
SIM_KIT       := $(PDK_ROOT)/ihp-sg13g2/libs.ref

SIM           := poppy
SIM_THREADS   := 4
SIM_SEED      := 1
SIM_TIMEOUT   := 900
SIM_DIR       := build/sim
SIM_FLAGS     := sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed $(SIM_SEED) \
                 --timescale 1ns/1ps

# Kit cells with their paths and checks off, and the memories' functional
# models. The RTL instantiates kit cells too, so every run reads them.
SIM_MEMORIES  := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
SIM_MODELS    := -nospecify +define+FUNCTIONAL \
                 $(foreach memory,$(SIM_MEMORIES),$(SIM_KIT)/sg13g2_sram/verilog/$(memory).v) \
                 $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                 $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

SIM_PERIOD    := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
SIM_RTL       := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_NETLIST ?= build/syn/sic.v
FINAL_NETLIST ?= $(VIEWS_DIR)/sic.v
SCAN_REPORT   ?= $(RESULTS_DIR)/reports/scan_chains.rpt

.PHONY: sim-checks scan-shift reset-x netlist-bist

sim-checks: scan-shift reset-x netlist-bist

# sim_run(name, top, sources and plusargs): one run with its log and time.
# It passes on exit 0 with BENCH PASS as the last line of the log, so a
# run that stops early or times out fails.
define sim_run
{ echo "sim $(1)"; \
  start=$$(date +%s); status=0; \
  timeout --kill-after=30 $(SIM_TIMEOUT) $(SIM) $(SIM_FLAGS) --top $(2) $(3) > $(SIM_DIR)/$(1).log 2>&1 || status=$$?; \
  seconds=$$(( $$(date +%s) - start )); echo "$(1) $$seconds" > $(SIM_DIR)/$(1).time; \
  if [ $$status -eq 0 ] && [ "$$(grep -v '^[[:space:]]*$$' $(SIM_DIR)/$(1).log | tail -n 1)" = "BENCH PASS" ]; then \
    echo "sim $(1) passed in $$seconds s"; \
  else \
    { grep -E 'BENCH FAIL|[Ee]rror|FATAL' $(SIM_DIR)/$(1).log || true; } | head -n 20; \
    echo "sim $(1) FAILED (exit $$status) in $$seconds s, see $(SIM_DIR)/$(1).log"; false; \
  fi; }
endef

# A missing netlist fails the check. It is not made from here, because
# that would start synthesis or the whole layout flow.
define need_netlist
@for file in $(1); do \
   if [ ! -s $$file ]; then echo "sim: $$file is missing, run the flow that writes it"; exit 1; fi; \
 done
endef

# ------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------
# The lengths are read again on every run. A chain report newer than the
# netlist comes from a later stitch, whose netlist is not written yet.
scan-shift: tb/scan_shift_tb.sv scripts/scan_chains.py
	$(call need_netlist,$(FINAL_NETLIST))
	@if [ $(SCAN_REPORT) -nt $(FINAL_NETLIST) ]; then \
	   echo "sim: $(SCAN_REPORT) is newer than $(FINAL_NETLIST)"; exit 1; fi
	@mkdir -p $(SIM_DIR)
	python3 scripts/scan_chains.py $(SCAN_REPORT) $(SIM_DIR)/scan_chains.hex
	@$(call sim_run,scan_shift,scan_shift_tb,$(SIM_MODELS) $(FINAL_NETLIST) tb/scan_shift_tb.sv \
	   +chains=$(SIM_DIR)/scan_chains.hex)

# ------------------------------------------------------------------
# Known outputs after reset
# ------------------------------------------------------------------
# Every run is made, so one report shows all three.
reset-x: tb/reset_x_tb.sv $(SIM_RTL)
	$(call need_netlist,$(SYNTH_NETLIST) $(FINAL_NETLIST))
	@mkdir -p $(SIM_DIR)
	@failed=0; \
	 $(call sim_run,reset_x_rtl,reset_x_tb,$(SIM_MODELS) $(SIM_RTL) tb/reset_x_tb.sv) || failed=1; \
	 $(call sim_run,reset_x_synth,reset_x_tb,$(SIM_MODELS) $(SYNTH_NETLIST) tb/reset_x_tb.sv) || failed=1; \
	 $(call sim_run,reset_x_final,reset_x_tb,$(SIM_MODELS) $(FINAL_NETLIST) tb/reset_x_tb.sv) || failed=1; \
	 exit $$failed

# ------------------------------------------------------------------
# Memory test and test access port on the final netlist
# ------------------------------------------------------------------
BIST_TESTS := tap mbist

netlist-bist: tb/sic_tb.sv
	$(call need_netlist,$(FINAL_NETLIST))
	@mkdir -p $(SIM_DIR)
	@failed=0; \
	 $(foreach test,$(BIST_TESTS),$(call sim_run,netlist_$(test),sic_tb,$(SIM_MODELS) $(FINAL_NETLIST) tb/sic_tb.sv \
	   +test=$(test) +period_ns=$(SIM_PERIOD)) || failed=1;) \
	 exit $$failed

# ------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------
# The sustained cases run through the bench's fingers_20x3 test, which
# takes any case by +case, with the probe bound to the block, three runs
# at a time. Input at 16.276 ns takes 1,111 core cycles a window and its
# writes wait behind cancel passes, so cases of four groups or fewer run
# clk_fe at the core period to keep the input from setting the window
# period at the ports.
THROUGHPUT_DIR      := build/throughput
THROUGHPUT_CASES    := fingers_20x4 fingers_20x3 fingers_19x3 fingers_16x3 fingers_16x2 fingers_11x3 \
                       fingers_13x1 fingers_8x1 fingers_7x4 fingers_20x1 fingers_mixed fingers_3x1 \
                       frames_20x4 frames_9x1
THROUGHPUT_FAST     := fingers_16x2 fingers_13x1 fingers_8x1 fingers_7x4 fingers_20x1 fingers_3x1 frames_9x1
THROUGHPUT_PARALLEL := 3
THROUGHPUT_PROBE    := tests/throughput/sic_throughput_probe.sv

# A case below one group of jobs, where the fixed cost of a window alone
# can exceed 10% of 1,024 U F / L, may be listed here: it is reported
# with its figure and does not fail the check. None is listed, since
# 3 x 1 meets its bound.
THROUGHPUT_LISTED   :=

# Three cases run again with one sample a chip period (3.84 Mchip/s),
# through the workload test, which holds no window period, since at
# exactly the chip rate a window lasts 17,778 cycles of 7.5 ns. The
# input must then never be held off.
THROUGHPUT_CHIP      := fingers_20x4 fingers_mixed fingers_13x1
THROUGHPUT_CHIP_NS   := 260.417

.PHONY: check-throughput $(addprefix throughput-,$(THROUGHPUT_CASES)) $(addprefix throughput-chip-,$(THROUGHPUT_CHIP))

# Every run is made and the logs are judged afterwards, so a failed or
# missing run fails the check through the script as well.
check-throughput: $(SIM_RTL) tb/sic_tb.sv $(THROUGHPUT_PROBE) scripts/check_throughput.py
	@mkdir -p $(THROUGHPUT_DIR)
	@rm -f $(THROUGHPUT_DIR)/*.log $(THROUGHPUT_DIR)/*.time $(THROUGHPUT_DIR)/report.txt
	@status=0; \
	 $(MAKE) --no-print-directory -k -j $(THROUGHPUT_PARALLEL) $(addprefix throughput-,$(THROUGHPUT_CASES)) \
	   $(addprefix throughput-chip-,$(THROUGHPUT_CHIP)) || status=1; \
	 python3 scripts/check_throughput.py --logs $(THROUGHPUT_DIR) --summary tests/cases/summary.txt \
	   $(addprefix --listed ,$(THROUGHPUT_LISTED)) $(addprefix --chip-rate ,$(THROUGHPUT_CHIP)) \
	   --report $(THROUGHPUT_DIR)/report.txt $(THROUGHPUT_CASES) \
	   || status=1; \
	 exit $$status

throughput-%: SIM_DIR     := $(THROUGHPUT_DIR)
throughput-%: SIM_TIMEOUT := 300
$(addprefix throughput-,$(THROUGHPUT_CASES)): throughput-%:
	@$(call sim_run,$*,sic_tb,$(SIM_MODELS) $(SIM_RTL) tb/sic_tb.sv $(THROUGHPUT_PROBE) \
	   +test=fingers_20x3 +case=$* $(if $(filter $*,$(THROUGHPUT_FAST)),+fe_period_ns=$(SIM_PERIOD)))

throughput-chip-%: SIM_DIR     := $(THROUGHPUT_DIR)
throughput-chip-%: SIM_TIMEOUT := 300
$(addprefix throughput-chip-,$(THROUGHPUT_CHIP)): throughput-chip-%:
	@$(call sim_run,$*.chip,sic_tb,$(SIM_MODELS) $(SIM_RTL) tb/sic_tb.sv $(THROUGHPUT_PROBE) \
	   +test=workload +case=$* +fe_period_ns=$(THROUGHPUT_CHIP_NS))

# ------------------------------------------------------------------
# Lane counts 6 and 7
# ------------------------------------------------------------------
# The bench gives its instance no LANES and takes no top parameter that
# would reach it, so the override file sets it by defparam as a second
# top, and every run must print the lane count it was elaborated with.
# The cases are written again on every check, so that no stale or edited
# case is run. Each case runs through the test whose pacing it needs.
LANES_DIR      := build/lanes
LANES_COUNTS   := 6 7
LANES_OVERRIDE := tests/lanes/sic_lanes.sv
LANES_PARALLEL := 2
LANES_TESTS    := workload fingers_20x3 mixed offsets forward reconfig framing malformed rst_core rst_fe

LANES_CASES_workload     := workload framing_chip127 framing_flush frame_restart pending_abandoned_256 \
                            pending_abandoned_146 pending_abandoned_run
LANES_CASES_fingers_20x3 := fingers_20x3 fingers_16x2 fingers_mixed fingers_13x1 fingers_20x1 first_edge \
                            frames_20x4 frames_9x1
LANES_CASES_mixed        := mixed
LANES_CASES_offsets      := offsets edge_decisions state_capture frame_edges frame_lanes frame_first
LANES_CASES_forward      := forward hazard_sweep
LANES_CASES_reconfig     := reconfig reenable retune framing_first pending_pair
LANES_CASES_framing      := framing framing_loaded
LANES_CASES_malformed    := one_word_packet
LANES_CASES_rst_core     := rst_core
LANES_CASES_rst_fe       := rst_fe

LANES_CASES    := $(foreach test,$(LANES_TESTS),$(LANES_CASES_$(test)))
LANES_RUNS     := $(foreach count,$(LANES_COUNTS),$(addprefix lanes-$(count)-,$(LANES_CASES)))

.PHONY: check-lanes $(addprefix lanes-cases-,$(LANES_COUNTS)) $(LANES_RUNS)

check-lanes: $(SIM_RTL) tb/sic_tb.sv $(LANES_OVERRIDE) model/gen_cases.py model/sic_model.py model/channel.py
	@rm -rf $(LANES_DIR)
	@status=0; \
	 $(MAKE) --no-print-directory -k -j $(LANES_PARALLEL) $(LANES_RUNS) || status=1; \
	 for count in $(LANES_COUNTS); do \
	   for name in $(LANES_CASES); do \
	     if [ -f $(LANES_DIR)/$$count/$$name.passed ]; then result=passed; else result=FAILED; status=1; fi; \
	     seconds=$$(cut -d' ' -f2 $(LANES_DIR)/$$count/$$name.time 2>/dev/null || echo "-"); \
	     echo "lanes $$count $$name $$result ($$seconds s)"; \
	   done; \
	 done; \
	 exit $$status

$(addprefix lanes-cases-,$(LANES_COUNTS)): lanes-cases-%:
	@mkdir -p $(LANES_DIR)/$*
	@echo "cases at $* lanes"
	@python3 model/gen_cases.py --lanes $* --out $(LANES_DIR)/$* > $(LANES_DIR)/$*/cases.log 2>&1 \
	   || { tail -n 20 $(LANES_DIR)/$*/cases.log; echo "cases at $* lanes FAILED"; false; }

# lanes_rule(count, test, case)
define lanes_rule
lanes-$(1)-$(3): lanes-cases-$(1)
	@rm -f $(LANES_DIR)/$(1)/$(3).passed
	@$$(call sim_run,$(1)/$(3),sic_tb,$(SIM_MODELS) $(SIM_RTL) tb/sic_tb.sv $(LANES_OVERRIDE) --top sic_lanes \
	   +define+SIC_LANES=$(1) +test=$(2) +case=$(3) +cases=$(LANES_DIR)/$(1))
	@if grep -qx 'lanes $(1)' $(LANES_DIR)/$(1)/$(3).log; then touch $(LANES_DIR)/$(1)/$(3).passed; \
	 else echo "sim $(1)/$(3): the block was not elaborated with LANES $(1)"; false; fi
endef

lanes-%: SIM_DIR     := $(LANES_DIR)
lanes-%: SIM_TIMEOUT := 300
$(foreach count,$(LANES_COUNTS),$(foreach test,$(LANES_TESTS),$(foreach case,$(LANES_CASES_$(test)), \
  $(eval $(call lanes_rule,$(count),$(test),$(case))))))
