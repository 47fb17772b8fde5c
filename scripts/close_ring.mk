# CLOSE PATH UNDER RING BANK CONTENTION
# The engine from a random two-state start at the grade's clocks, with a monitor on every
# close from the page table's decision to its ring word, and walks across the closed
# slots. Each workload runs in its own simulation, one at a time, and the random stress
# and random piles over several seeds. The bad cases put evictions' closes and forced
# closes under one round robin by slice at each ring bank, so that a slice evicting in
# every cycle loses bank turns and the monitor must name the eviction that its close
# buffer drops; let a slice decide a forced close only with its close buffer empty, so
# that a page kept open by touches in a busy slice is not closed by force in time; and
# close pages by force only 4,060 behind the count, or 3,840 as release 1.7 did, so that
# piles closed one by one while evictions hold their banks reach the sequencer 4,096 or
# more behind and are skipped at the ring, and a walk a lap later sends the older word
# left in a skipped close's slot.
CLOSE_RING_DIR   := $(CHECKS_DIR)/close_ring
CLOSE_RING_TB    := scripts/close_ring_tb.sv
CLOSE_RING_RUNS  ?= stride stride_three stride_array review_case hot_sixth hot_second pile_bank pile_runs \
                    pile_mixed pile_walk
CLOSE_RING_SEEDS ?= 1 2 3
CLOSE_PILE_SEEDS ?= 1 2 3 4
CLOSE_RING_CASE  := tests/cases/close_ring_round_robin
CLOSE_RING_LINE  := ^FAIL close ring: cycle [0-9]+: close dropped before the ring: slice 0 page [0-9a-f]+ position [0-9]+ \(eviction
CLOSE_BUSY_CASE  := tests/cases/close_ring_busy_slice
CLOSE_BUSY_LINE  := ^FAIL close ring bench: cycle [0-9]+: page X [0-9a-f]+ of slice 0 was still open 41[0-9]{2} positions behind the count
CLOSE_PILE_CASE  := tests/cases/close_ring_pile_late
CLOSE_PILE_LINE  := ^FAIL close ring: cycle [0-9]+: close skipped at the ring: slice 2 page [0-9a-f]+ position [0-9]+ \(forced, decided at cycle [0-9]+\) reached the sequencer 4[0-9]{3} positions behind
CLOSE_1V7_CASE   := tests/cases/close_ring_force_3840
CLOSE_WALK_LINE  := ^FAIL close ring: cycle [0-9]+: the walk from page [0-9a-f]+ at position [0-9]+ sent page [0-9a-f]+ at depth 1 from the slot of position [0-9]+, which is not current

# $(1) work folder, $(2) workload, $(3) seed, $(4) more arguments
close_ring_run = SIM="$(SIM) $(SIM_FLAGS) $(SIM_JOB_FLAGS)" SIM_START="$(call sim_random_start,$(3),tpf_top)" \
  MUTANT_MODELS=$(CELL_MODELS) MUTANT_DESIGN=designs/tpf_top$(GRADE_SUFFIX).json MUTANT_TIMEOUT=$(MUTANT_TIMEOUT) \
  scripts/mutant_run.sh $(1) close_ring --stimulus $(CLOSE_RING_TB) tpf_close_ring_tb +test=$(2) +seed=$(3) $(4)

# $(1) log
close_ring_logged = mkdir -p $(CLOSE_RING_DIR); $(2) > $(1) 2>&1; status=$$?; \
  grep -E "^(FAIL|ERROR)" $(1) | head -8; grep -E "^(CHECK|PASS)" $(1); exit $$status

.PHONY: close-ring close-ring-case close-ring-busy-case close-ring-pile-case close-ring-mixed-case close-ring-walk-case
close-ring: $(addprefix close-ring-,$(CLOSE_RING_RUNS)) $(addprefix close-ring-stress-,$(CLOSE_RING_SEEDS)) \
  $(addprefix close-ring-pile-search-,$(CLOSE_PILE_SEEDS)) close-ring-case close-ring-busy-case close-ring-pile-case \
  close-ring-mixed-case close-ring-walk-case

close-ring-stress-%:
	@$(call close_ring_logged,$(CLOSE_RING_DIR)/stress_$*.log,$(call close_ring_run,$(CLOSE_RING_DIR)/stress_$*,stress,$*))

close-ring-pile-search-%:
	@$(call close_ring_logged,$(CLOSE_RING_DIR)/pile_search_$*.log,$(call close_ring_run,$(CLOSE_RING_DIR)/pile_search_$*,pile_search,$*))

close-ring-%:
	@$(call close_ring_logged,$(CLOSE_RING_DIR)/$*.log,$(call close_ring_run,$(CLOSE_RING_DIR)/$*,$*,1))

close-ring-case:
	@$(call reject,$(call close_ring_run,$(CLOSE_RING_DIR)/case,stride,1,--patch $(CLOSE_RING_CASE)/tpf_history.patch), \
	  $(CLOSE_RING_LINE),$(CLOSE_RING_DIR)/case.log)

close-ring-busy-case:
	@$(call reject,$(call close_ring_run,$(CLOSE_RING_DIR)/busy_case,hot_sixth,1,--patch $(CLOSE_BUSY_CASE)/tpf_close.patch), \
	  $(CLOSE_BUSY_LINE),$(CLOSE_RING_DIR)/busy_case.log)

close-ring-pile-case:
	@$(call reject,$(call close_ring_run,$(CLOSE_RING_DIR)/pile_case,pile_bank,1,--patch $(CLOSE_PILE_CASE)/tpf_page_table.patch), \
	  $(CLOSE_PILE_LINE),$(CLOSE_RING_DIR)/pile_case.log)

close-ring-mixed-case:
	@$(call reject,$(call close_ring_run,$(CLOSE_RING_DIR)/mixed_case,pile_mixed,1,--patch $(CLOSE_1V7_CASE)/tpf_page_table.patch), \
	  $(CLOSE_PILE_LINE),$(CLOSE_RING_DIR)/mixed_case.log)

close-ring-walk-case:
	@$(call reject,$(call close_ring_run,$(CLOSE_RING_DIR)/walk_case,pile_walk,1,--patch $(CLOSE_1V7_CASE)/tpf_page_table.patch), \
	  $(CLOSE_WALK_LINE),$(CLOSE_RING_DIR)/walk_case.log)
