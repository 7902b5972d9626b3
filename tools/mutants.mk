# ------------------------------------------------------------------
# mutants.mk   Answers to the surviving sign-off mutants
# ------------------------------------------------------------------

MUTANT_DIR      := build/mutant-work
MUTANT_KIT      := $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
MUTANT_TIMEOUT  := 600
MUTANT_PROOF_S  := 900

.PHONY: mutant-answers mutant-bad-inputs

# ------------------------------------------------------------------
# Unit tests in the simulator
# ------------------------------------------------------------------
MUTANT_SIM      := poppy sim --threads 2 --build-threads 2 --seed 1 --timescale 1ns/1ps
MUTANT_CELLS    := -nospecify +define+FUNCTIONAL \
                   $(MUTANT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                   $(MUTANT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                   rtl/sic_pkg.sv rtl/sic_clock_gate.sv
MUTANT_BANK_RAM := $(MUTANT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                   $(MUTANT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                   rtl/sic_sram_2p_256x32.sv

# number: bench top, bench file, unit, other sources and parameters
# (the lane's index as in the block)
MUTANT_TESTS    := 2 9 95 104 108
MUTANT_2        := lane_tb          tests/units/lane_tb.sv          rtl/sic_lane.sv -GINDEX=4
MUTANT_9        := residual_out_tb  tests/units/residual_out_tb.sv  rtl/sic_residual_out.sv
MUTANT_95       := residual_bank_tb tests/units/residual_bank_tb.sv rtl/sic_residual_bank.sv $(MUTANT_BANK_RAM)
MUTANT_104      := combiner_tb      tests/units/combiner_tb.sv      rtl/sic_combiner.sv
MUTANT_108      := lane_tb          tests/units/lane_tb.sv          rtl/sic_lane.sv -GINDEX=4

# A run passes on exit 0 with BENCH PASS as its last line, and catches
# the mutant on a non-zero exit with BENCH FAIL as its last line, so
# the bench ran to its end and its own check failed. Anything else
# (a build error, a crash, a time-out) means the run could not be made.
define mutant_sim
timeout --kill-after=30 $(MUTANT_TIMEOUT) $(MUTANT_SIM) --top $(word 1,$(MUTANT_$(1))) $(MUTANT_CELLS) \
  $(wordlist 4,99,$(MUTANT_$(1))) $(2) $(word 2,$(MUTANT_$(1))) > $(3) 2>&1
endef

# mutant_test(number): one verdict line; the shell variable failed
# counts the tests that did not kill their mutant.
define mutant_test
mkdir -p $(MUTANT_DIR)/rtl $(MUTANT_DIR)/sim; \
rtl_log=$(MUTANT_DIR)/sim/$(1)_rtl.log; mutant_log=$(MUTANT_DIR)/sim/$(1)_mutant.log; \
rtl_status=0; mutant_status=0; \
$(call mutant_sim,$(1),$(word 3,$(MUTANT_$(1))),$$rtl_log) || rtl_status=$$?; \
rtl_last=$$(grep -v '^[[:space:]]*$$' $$rtl_log | tail -n 1 || true); \
if python3 scripts/mutants/mutate.py $(1) $(MUTANT_DIR)/rtl/m$(1).sv > $$mutant_log 2>&1; then \
  $(call mutant_sim,$(1),$(MUTANT_DIR)/rtl/m$(1).sv,$$mutant_log) || mutant_status=$$?; \
else mutant_status=mutate; fi; \
mutant_last=$$(grep -v '^[[:space:]]*$$' $$mutant_log | tail -n 1 || true); \
if [ $$rtl_status != 0 ] || [ "$$rtl_last" != "BENCH PASS" ]; then \
  printf '%-8s %-12s %s\n' "$(1)" "NO ANSWER" "$(word 2,$(MUTANT_$(1))) fails on the RTL (exit $$rtl_status), see $$rtl_log"; failed=$$((failed + 1)); \
elif [ $$mutant_status = 1 ] && [[ "$$mutant_last" == "BENCH FAIL"* ]]; then \
  printf '%-8s %-12s %s\n' "$(1)" "killed" "$(word 2,$(MUTANT_$(1))) passes on the RTL and fails on the mutant"; \
elif [ $$mutant_status = 0 ]; then \
  printf '%-8s %-12s %s\n' "$(1)" "SURVIVED" "$(word 2,$(MUTANT_$(1))) passes on the mutant, see $$mutant_log"; failed=$$((failed + 1)); \
else \
  printf '%-8s %-12s %s\n' "$(1)" "NO ANSWER" "run on the mutant ended without a verdict (exit $$mutant_status), see $$mutant_log"; failed=$$((failed + 1)); \
fi
endef

# ------------------------------------------------------------------
# Miter proofs
# ------------------------------------------------------------------
# number: module, constraints, induction depth, parameters; the second
# list holds wrong changes of the same registers, which the proofs must
# find.
MUTANT_PROOFS   := 21
MUTANT_BAD      := 221
PROOF_21        := sic_lane formal/m21_constraints.sv  2  INDEX=4
PROOF_221       := sic_lane formal/m21_constraints.sv  2  INDEX=4

# mutant_proof(number, expected exit): 0 for a proof, 1 for a change
# that must be found. Exit 2 is no answer, never a pass.
define mutant_proof
mkdir -p $(MUTANT_DIR)/formal; \
status=0; scripts/mutants/prove.sh $(1) $(wordlist 1,2,$(PROOF_$(1))) $(MUTANT_DIR)/formal/m$(1) $(MUTANT_PROOF_S) \
  $(wordlist 3,99,$(PROOF_$(1))) > $(MUTANT_DIR)/formal/m$(1).out 2>&1 || status=$$?; \
case $$status:$(2) in \
  0:0) printf '%-8s %-12s %s\n' "$(1)" "equivalent" "miter proved by k-induction (formal/miter.sby, $(word 2,$(PROOF_$(1))))" ;; \
  1:1) printf '%-8s %-12s %s\n' "$(1)" "found" "the miter fails, as it must, see $(MUTANT_DIR)/formal/m$(1)/sby.log" ;; \
  1:0) printf '%-8s %-12s %s\n' "$(1)" "DIFFERS" "the miter fails, see $(MUTANT_DIR)/formal/m$(1)/sby.log"; failed=$$((failed + 1)) ;; \
  0:1) printf '%-8s %-12s %s\n' "$(1)" "NOT FOUND" "the miter passes on a wrong change"; failed=$$((failed + 1)) ;; \
  *)   printf '%-8s %-12s %s\n' "$(1)" "UNDECIDED" "$$(tail -n 1 $(MUTANT_DIR)/formal/m$(1).out)"; failed=$$((failed + 1)) ;; \
esac
endef

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------
# Every test and proof runs; the target fails if any of them did not
# answer its mutant.
mutant-answers:
	@failed=0; \
	 printf '%-8s %-12s %s\n' "mutant" "verdict" "answer"; \
	 $(foreach number,$(MUTANT_TESTS),$(call mutant_test,$(number));) \
	 $(foreach number,$(MUTANT_PROOFS),$(call mutant_proof,$(number),0);) \
	 exit $$((failed > 0))

# Each check on a bad input: the tests on their mutants, the proofs on
# wrong changes of the same registers. It fails if any check passes.
mutant-bad-inputs:
	@failed=0; \
	 printf '%-8s %-12s %s\n' "input" "result" "check"; \
	 $(foreach number,$(MUTANT_TESTS),$(call mutant_test,$(number)); \
	   { grep -m 1 -e 'residual' -e 'lane:' -e 'combiner:' $(MUTANT_DIR)/sim/$(number)_mutant.log || true; } | sed 's/^/         /';) \
	 $(foreach number,$(MUTANT_BAD),$(call mutant_proof,$(number),1);) \
	 exit $$((failed > 0))
