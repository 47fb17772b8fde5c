# DIRECTED CASES
# Each directed configuration case of the bench must fail its run on a copy of the RTL
# carrying one patch from tests/cases, with the message named here. The bench is built as
# sign-off builds it, at the grade's clock period.
DIRECTED_DIR    := $(BUILD)/checks/directed
DIRECTED_PERIOD  = $(call design_period,clk_core)
DIRECTED_BENCH   = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' \
                     designs/tpf_top$(GRADE_SUFFIX).json)
DIRECTED_MODELS  = $(wildcard $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_*.v) $(SCAN_SRAM_MODELS)
DIRECTED_FLAGS   = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
                   -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module tpf_tb -o bench -j $(THREADS)

# $(1) case, $(2) patch file. The RTL is copied and patched, never rtl/ itself.
directed_build = rm -rf $(DIRECTED_DIR)/$(1) && mkdir -p $(DIRECTED_DIR)/$(1)/rtl && cp rtl/*.v $(DIRECTED_DIR)/$(1)/rtl/ && \
  patch -p1 -F0 --forward --no-backup-if-mismatch -d $(DIRECTED_DIR)/$(1) < tests/cases/$(1)/$(2) && \
  verilator $(DIRECTED_FLAGS) --Mdir $(DIRECTED_DIR)/$(1)/obj \
    $(addprefix $(DIRECTED_DIR)/$(1)/,$(call design_files,tpf_top)) $(DIRECTED_BENCH) $(DIRECTED_MODELS) \
    > $(DIRECTED_DIR)/$(1)/build.log 2>&1 || { tail -15 $(DIRECTED_DIR)/$(1)/build.log; exit 1; }

# $(1) case, $(2) run. Passes only on BENCH PASS, as sign-off reads a run.
directed_run = sh -c '$(DIRECTED_DIR)/$(1)/obj/bench +test=$(2) +period_ns=$(DIRECTED_PERIOD) \
  > $(DIRECTED_DIR)/$(1)/$(2).log 2>&1; cat $(DIRECTED_DIR)/$(1)/$(2).log; grep -q "^BENCH PASS" $(DIRECTED_DIR)/$(1)/$(2).log'

.PHONY: directed-cases
directed-cases:
	@$(call directed_build,directed_e4_held_write_dropped,tpf_ahb_regs.patch)
	@$(call reject,$(call directed_run,directed_e4_held_write_dropped,release), \
	  ^ERROR cycle [0-9]+ .*E4 held write$(comma) rst_core_n still low: 0 of 48 observations, \
	  $(DIRECTED_DIR)/directed_e4_held_write_dropped/case.log)
	@$(call directed_build,directed_e5_own_replay_late,tpf_index.patch)
	@$(call reject,$(call directed_run,directed_e5_own_replay_late,ahb), \
	  ^ERROR cycle [0-9]+ .*E5 CTRL 0x7 to 0x2: trigger taken -2 core edges from the apply edge met the old OWN_REPLAY, \
	  $(DIRECTED_DIR)/directed_e5_own_replay_late/case.log)
	@$(call directed_build,directed_e6_enable_cut_by_hresetn,tpf_core_regs.patch)
	@$(call reject,$(call directed_run,directed_e6_enable_cut_by_hresetn,release), \
	  ^ERROR cycle [0-9]+ .*E6 hresetn after core edge [0-9]+: hresetn reached the core at edge \+1 from the apply edge$(comma) after it, \
	  $(DIRECTED_DIR)/directed_e6_enable_cut_by_hresetn/case.log)
