# MUTANT CHECKS
# Checks bound into the design for what the ports do not show: the March sequence of
# every BIST engine, the slices' BIST done flags, coarse lookups after a core reset, the
# trained counter's carry into bit 29, the clock gates of the BIST engines and walkers in
# traffic and the way each close update writes. They run in the bench's workload, bist and
# resets runs, two-state from a random start as sign-off runs the bench. A slice alone, its links driven by a stimulus of its own,
# checks when a forced close is decided. make -j 4 mutant-kills runs every case of a
# surviving mutant.
MUTANT_DIR      := $(CHECKS_DIR)/mutants
MUTANT_CHECKS   := scripts/mutant_checks.sv
MUTANT_TIMEOUT  ?= 300
MUTANT_PRESETS  := +check_gates_in_traffic +preset_trained_counter +preset_coarse_queue

MUTANT_SLICE_TB := scripts/slice_close_tb.sv

# $(1) level, $(2) seed of the random start (1 if not given), $(3) more simulator options
mutant_run_at = SIM="$(SIM) $(SIM_FLAGS)" SIM_START="$(call sim_random_start,$(or $(2),1),$(1))$(if $(3), $(3))" MUTANT_MODELS=$(CELL_MODELS) \
  MUTANT_DESIGN=designs/$(1)$(GRADE_SUFFIX).json MUTANT_TIMEOUT=$(MUTANT_TIMEOUT) scripts/mutant_run.sh
mutant_run = $(call mutant_run_at,tpf_top)
mutant_slice_run = $(call mutant_run_at,tpf_slice) $(1) slice_close --stimulus $(MUTANT_SLICE_TB) tpf_slice_close_tb

# $(1) run, $(2) work folder, $(3) more arguments
mutant_check_run = $(mutant_run) $(2) $(1) --checks $(MUTANT_CHECKS) $(if $(filter workload,$(1)),$(MUTANT_PRESETS)) $(3)

.PHONY: mutant-checks mutant-kills mutant-check-slice-close
mutant-checks: mutant-check-workload mutant-check-bist mutant-check-resets mutant-check-slice-close

mutant-check-slice-close:
	@$(call logged,$(call mutant_slice_run,$(MUTANT_DIR)/rtl_slice_close),$(MUTANT_DIR)/rtl_slice_close.log)

mutant-check-%:
	@$(call logged,$(call mutant_check_run,$*,$(MUTANT_DIR)/rtl_$*),$(MUTANT_DIR)/rtl_$*.log)

# KILLED MUTANTS
# Each case is sign-off's mutant as a patch to a copy of the RTL, the run that kills it, and
# the line it must be rejected with. A case killed by the bench runs the bench alone, one
# killed by a check runs the checks. The killing bench run must pass on rtl/ as well.
MUTANT_CASES := slice_8 slice_97 slice_98 slice_100 slice_107 slice_110 top_5 top_9 top_12 top_90 top_93 top_105

MUTANT_RUN_slice_8    := slice_close
MUTANT_LINE_slice_8   := ^FAIL slice close: page 0 opened again
MUTANT_SLICE_slice_8  := 1
MUTANT_RUN_slice_97  := workload
MUTANT_LINE_slice_97 := ^FAIL coarse lookups .*: lookup 1 started with 0 requested since reset
MUTANT_RUN_slice_98  := workload
MUTANT_LINE_slice_98 := ^FAIL gates in traffic: u_slice0.u_bist open in
MUTANT_RUN_slice_100  := collisions
MUTANT_LINE_slice_100 := ^ERROR .*feedback queue overflow: [0-9]+ pages raised, but 16 beats were accepted
MUTANT_BENCH_slice_100 := 1
MUTANT_RUN_slice_107  := bist
MUTANT_LINE_slice_107 := ^FAIL march tpf_tb.dut.u_slice0.u_bist.u_rec0.u_march_check: operation 1:
MUTANT_RUN_slice_110  := resets
MUTANT_LINE_slice_110 := ^FAIL close way .*: write of way 0 \(valid 1\), the words read give way 1
MUTANT_RUN_top_5  := workload
MUTANT_LINE_top_5 := ^FAIL trained counter .*no carry into bit 29
MUTANT_RUN_top_9  := workload
MUTANT_LINE_top_9 := ^FAIL walker budget .*gen_walker\[5\]
MUTANT_RUN_top_12  := workload
MUTANT_LINE_top_12 := ^FAIL slice BIST done tpf_tb.dut.u_slice3.u_bist.u_done_check: done high with no start since reset
MUTANT_RUN_top_90  := workload
MUTANT_LINE_top_90 := ^FAIL gates in traffic: walker 0 open in
MUTANT_RUN_top_93  := collisions
MUTANT_LINE_top_93 := ^ERROR .*feedback queue overflow: [0-9]+ pages raised, but 16 beats were accepted
MUTANT_BENCH_top_93 := 1
MUTANT_RUN_top_105  := bist
MUTANT_LINE_top_105 := ^FAIL march tpf_tb.dut.u_bist.u_odd.u_march_check: done after

mutant_case_run = $(if $(MUTANT_SLICE_$(1)), \
  $(call mutant_slice_run,$(MUTANT_DIR)/$(1)) --patch tests/cases/mutant_$(1)/rtl.patch, \
  $(if $(MUTANT_BENCH_$(1)), \
  $(mutant_run) $(MUTANT_DIR)/$(1) $(MUTANT_RUN_$(1)) --patch tests/cases/mutant_$(1)/rtl.patch, \
  $(call mutant_check_run,$(MUTANT_RUN_$(1)),$(MUTANT_DIR)/$(1),--patch tests/cases/mutant_$(1)/rtl.patch)))

mutant-kills: mutant-checks mutant-bench-collisions $(addprefix mutant-kill-,$(MUTANT_CASES))

mutant-bench-%:
	@$(call logged,$(mutant_run) $(MUTANT_DIR)/rtl_bench_$* $*,$(MUTANT_DIR)/rtl_bench_$*.log)

mutant-kill-%:
	@$(call reject,$(call mutant_case_run,$*),$(MUTANT_LINE_$*),$(MUTANT_DIR)/$*.log)

# EQUIVALENCE OF A SURVIVOR
# The case's level synthesized from its patched copy and proved against rtl/ with the
# level's own job (make mutant-proof MUTANT_PROOF=slice_110). Only a pass proves the
# mutant equivalent.
MUTANT_PROOF     ?= slice_110
MUTANT_PROOF_LVL  = tpf_$(firstword $(subst _, ,$(MUTANT_PROOF)))
MUTANT_PROOF_DIR  = $(MUTANT_DIR)/proof_$(MUTANT_PROOF)

.PHONY: mutant-proof
mutant-proof:
	rm -rf $(MUTANT_PROOF_DIR)
	mkdir -p $(MUTANT_PROOF_DIR)/copy/rtl
	cp $(call design_files,$(MUTANT_PROOF_LVL)) $(MUTANT_PROOF_DIR)/copy/rtl/
	patch -p1 -F0 --no-backup-if-mismatch -d $(MUTANT_PROOF_DIR)/copy < tests/cases/mutant_$(MUTANT_PROOF)/rtl.patch
	$(call synthesize,$(MUTANT_PROOF_LVL),$(MUTANT_PROOF_DIR)/synth,$(addprefix $(MUTANT_PROOF_DIR)/copy/,$(call design_files,$(MUTANT_PROOF_LVL))))
	$(call prove,$(MUTANT_PROOF_LVL),$(MUTANT_PROOF_DIR)/synth,$(MUTANT_PROOF_DIR)/eq)
