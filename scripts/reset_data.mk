# RESET AS DATA
# Every register that takes an asynchronously asserted reset into its D pin or a clock
# gate's enable, traced through the synthesized top and slice in functional mode, must be
# allowed with its reason in scripts/reset_data.toml, and so must every output port that
# such a reset reaches. The bad case is release 1.5's tpf_ahb_regs, whose transfer
# registers read core_rst_n as data.
RESET_DATA_DIR    := $(CHECKS_DIR)/reset_data
RESET_DATA_CONFIG ?= scripts/reset_data.toml
RESET_DATA_TOP    ?= $(SYNTH_DIR)/tpf_top/synth.v
RESET_DATA_SLICE  ?= $(SLICE_BUILD)/synth/tpf_slice/synth.v
RESET_DATA_CASE   := tests/cases/reset_data_core_reset_as_data
RESET_DATA_COPY    = $(RESET_DATA_DIR)/case/copy

reset_data = python3 scripts/reset_data.py --top tpf_top --config $(RESET_DATA_CONFIG) \
  $(addprefix --liberty ,$(EQ_LIBS) $(SRAM_LIBS)) --netlist $(1) --netlist $(RESET_DATA_SLICE) --report $(2)

.PHONY: reset-data
reset-data: $(RESET_DATA_TOP) $(RESET_DATA_SLICE)
	@$(call logged,$(call reset_data,$(RESET_DATA_TOP),$(RESET_DATA_DIR)/top.txt),$(RESET_DATA_DIR)/top.log)
	@rm -rf $(RESET_DATA_COPY)
	@mkdir -p $(RESET_DATA_COPY)/rtl
	@cp $(call design_files,tpf_top) $(RESET_DATA_COPY)/rtl/
	@patch -p1 -F0 --forward --no-backup-if-mismatch -d $(RESET_DATA_COPY) \
	  < $(RESET_DATA_CASE)/tpf_ahb_regs.patch > $(RESET_DATA_DIR)/case/patch.log 2>&1 \
	  || { cat $(RESET_DATA_DIR)/case/patch.log; echo "$(RESET_DATA_CASE) does not apply to the RTL"; exit 1; }
	$(call synthesize,tpf_top,$(RESET_DATA_DIR)/case/synth,$(addprefix $(RESET_DATA_COPY)/,$(call design_files,tpf_top)))
	@$(call reject,$(call reset_data,$(RESET_DATA_DIR)/case/synth/synth.v,$(RESET_DATA_DIR)/case.txt), \
	  ^FAIL reset_data: u_core_reset_in_hclk/stage2_q reaches the D pin of .*u_ahb/hresp_q u_ahb/phase_core_reset_q u_ahb/state_q, \
	  $(RESET_DATA_DIR)/case.log)

# The slave alone, with the core reset asserting at the edge where a core read's
# acknowledge is taken, and each transfer register taking its value from either side of
# that edge in every combination. Release 1.5's slave must end a read OKAY with data 0.
RESET_SPLIT_TB      := scripts/reset_split_tb.sv
RESET_SPLIT_SOURCES  = rtl/tpf_sync.v rtl/tpf_async_flag.v rtl/tpf_clock_gate.v \
  $(wildcard $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_*.v)
reset_split = timeout $(CHECK_TIMEOUT) $(SIM) $(SIM_FLAGS) $(SIM_JOB_FLAGS) $(RESET_SPLIT_SOURCES) $(1) \
  $(RESET_SPLIT_TB) --top tpf_reset_split_tb

.PHONY: reset-split
reset-split:
	@mkdir -p $(RESET_DATA_DIR)/split/rtl
	@$(call reset_split,rtl/tpf_ahb_regs.v) > $(RESET_DATA_DIR)/split/rtl.log 2>&1; status=$$?; \
	  grep "^SPLIT" $(RESET_DATA_DIR)/split/rtl.log; \
	  [ $$status -eq 0 ] && grep -q "^SPLIT PASS" $(RESET_DATA_DIR)/split/rtl.log \
	  || { tail -5 $(RESET_DATA_DIR)/split/rtl.log; echo "FAIL reset_split: exit $$status"; exit 1; }
	@cp rtl/tpf_ahb_regs.v $(RESET_DATA_DIR)/split/rtl/
	@patch -p1 -F0 --forward --no-backup-if-mismatch -d $(RESET_DATA_DIR)/split \
	  < $(RESET_DATA_CASE)/tpf_ahb_regs.patch > $(RESET_DATA_DIR)/split/patch.log 2>&1 \
	  || { cat $(RESET_DATA_DIR)/split/patch.log; echo "$(RESET_DATA_CASE) does not apply to the RTL"; exit 1; }
	@$(call reject,$(call reset_split,$(RESET_DATA_DIR)/split/rtl/tpf_ahb_regs.v), \
	  SPLIT pattern [01]+: OKAY with hrdata 00000000$(comma) the core answered 12345678, \
	  $(RESET_DATA_DIR)/split/case.log)
