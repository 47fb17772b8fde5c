# DIRECTED CASES
# Each directed configuration case of the bench must fail its run on a copy of the RTL
# carrying one patch from tests/cases, with the message named here. The runs go two-state
# from a random start at the grade's clock periods, as sign-off runs the bench.
DIRECTED_DIR := $(CHECKS_DIR)/directed

# $(1) case, $(2) patch file, $(3) run
directed_case = $(mutant_run) $(DIRECTED_DIR)/$(1) $(3) --patch tests/cases/$(1)/$(2)

.PHONY: directed-cases directed-open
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

# The walk that the apply edge overtakes, outside sign-off's runs: the specification reads
# WALK_BUDGET once, when the walker starts, and the RTL compares with it at every page. It
# fails on the RTL and stands in make signoff under its pending row.
directed-open:
	$(mutant_run) $(DIRECTED_DIR)/open directed_open --own-run
