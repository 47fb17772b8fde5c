# DIRECTED CASES
# Each directed configuration case of the bench must fail its run on a copy of the RTL
# carrying one patch from tests/cases, with the message named here. The runs go two-state
# from a random start at the grade's clock periods, as sign-off runs the bench.
DIRECTED_DIR := $(CHECKS_DIR)/directed

# $(1) case, $(2) patch file, $(3) run
directed_case = $(mutant_run) $(DIRECTED_DIR)/$(1) $(3) --patch tests/cases/$(1)/$(2)

.PHONY: directed-cases pf-reset walk-budget replay-streams
directed-cases:
	@$(call reject,$(call directed_case,directed_e4_held_write_dropped,tpf_ahb_regs.patch,release), \
	  ^ERROR cycle [0-9]+ .*E4 held write$(comma) rst_core_n still low: 0 of 48 observations, \
	  $(DIRECTED_DIR)/directed_e4_held_write_dropped.log)
	@$(call reject,$(call directed_case,directed_e5_own_replay_late,tpf_index.patch,ahb), \
	  ^ERROR cycle [0-9]+ .*E5 CTRL 0x7 to 0x2: trigger taken -2 core edges from the apply edge met the old OWN_REPLAY, \
	  $(DIRECTED_DIR)/directed_e5_own_replay_late.log)
	@$(call reject,$(call directed_case,directed_e6_enable_cut_by_hresetn,tpf_core_regs.patch,release), \
	  ^ERROR cycle [0-9]+ .*E6 hresetn after core edge [0-9]+: hresetn reached the core at edge \+1 from the apply edge$(comma) after it, \
	  $(DIRECTED_DIR)/directed_e6_enable_cut_by_hresetn.log)

# PREFETCH PORT IN A CORE RESET
# pf_valid must be low and no beat handed over while rst_core_n is low. The run holds a
# beat with pf_ready low when the core reset falls between edges, from several random
# starts, and must fail on a copy that drives pf_valid from its register alone.
PF_RESET_SEEDS ?= 1 2 3 4
PF_RESET_CASE  := tests/cases/pf_valid_held_in_core_reset

pf-reset:
	@for seed in $(PF_RESET_SEEDS); do \
	  $(call mutant_run_at,tpf_top,$$seed) $(DIRECTED_DIR)/pf_reset_$$seed pf_reset --own-run || exit 1; \
	done
	@$(call reject,$(mutant_run) $(DIRECTED_DIR)/pf_reset_case pf_reset --own-run --patch $(PF_RESET_CASE)/tpf_issue.patch, \
	  ^ERROR cycle [0-9]+ .*pf_valid 1 while rst_core_n is low$(comma) between clk_core edges, \
	  $(DIRECTED_DIR)/pf_reset_case.log)
	@grep -E "^ERROR cycle [0-9]+ .*prefetch beat [0-9a-f]+ handed over at a clk_core edge while rst_core_n is low" \
	  $(DIRECTED_DIR)/pf_reset_case.log || { echo "the bad case handed over no beat in the reset"; exit 1; }

# WALK BUDGET
# WALK_BUDGET goes from 15 to 2 at an apply edge swept over a running walk. A walk keeps the
# budget in force when it started, so the case that compares with the new budget at every
# page must fail.
WALK_BUDGET_CASE := tests/cases/walk_budget_read_per_page

walk-budget:
	$(mutant_run) $(DIRECTED_DIR)/walk_budget walk_budget --own-run
	@grep -h "^walk budget: apply edge" $(DIRECTED_DIR)/walk_budget/sim.log
	@$(call reject,$(mutant_run) $(DIRECTED_DIR)/walk_budget_case walk_budget --own-run \
	  --patch $(WALK_BUDGET_CASE)/tpf_walker.patch, \
	  ^ERROR cycle [0-9]+ .*walk budget: apply edge [0-9]+ core edges after the miss: [0-9]+ fine lookups$(comma) expected 15, \
	  $(DIRECTED_DIR)/walk_budget_case.log)

# REPLAY STREAMS
# tpf_top elaborated with each value of REPLAY_STREAMS_CHECKED through a second top module
# that sets the parameter. The case in which the top does not pass it to the slices, which
# then keep their default of 12, must fail at 4.
REPLAY_STREAMS_CHECKED ?= 4 12
REPLAY_STREAMS_CASE    := tests/cases/replay_streams_not_passed

# $(1) REPLAY_STREAMS, $(2) work folder
replay_streams_run = $(call mutant_run_at,tpf_top,1,$(call sim_top_parameter,STREAMS,$(1))) $(2) replay_streams \
  --own-run --second-top scripts/replay_streams.sv tpf_tb_replay_streams

replay-streams:
	@$(foreach streams,$(REPLAY_STREAMS_CHECKED), \
	  $(call replay_streams_run,$(streams),$(DIRECTED_DIR)/replay_streams_$(streams)) || exit 1; \
	  grep -h "^replay streams: REPLAY_STREAMS" $(DIRECTED_DIR)/replay_streams_$(streams)/sim.log;)
	@$(call reject,$(call replay_streams_run,4,$(DIRECTED_DIR)/replay_streams_case) \
	  --patch $(REPLAY_STREAMS_CASE)/tpf_top.patch, \
	  ^ERROR cycle [0-9]+ .*replay streams: 12 records replayed from 12 pages$(comma) expected 4 with REPLAY_STREAMS 4, \
	  $(DIRECTED_DIR)/replay_streams_case.log)
