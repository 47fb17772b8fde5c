# CLOCK-DOMAIN CROSSINGS
# Every crossing between hclk and clk_core, with each reset alone and both together falling
# in each cycle of a transfer's handshake, at the grade's clock periods. A monitor bound
# into tpf_top follows each crossing's registers and confirms the cycle in which each reset
# fell. The bad case sends the configuration registers across without their transfer
# register, so a write made while a transfer is in flight travels with it.
# CROSSING_MISSES names checks of the bench that the RTL is known to miss, so that a case
# failing on them alone is counted apart and any other failure still fails the run. None
# is listed.
CROSSING_MISSES ?=
CROSSING_SEEDS  ?= 2
CROSSING_JOBS   ?= 2
CROSSING_DIR    := $(CHECKS_DIR)/crossing
CROSSING_CASE   := tests/cases/crossing_write_in_flight

CROSSING_TOP_NETLIST   ?= build/signoff/$(TOP_LEVEL)/layout/final.v
CROSSING_SLICE_NETLIST ?= build/signoff/$(SLICE_LEVEL)/layout/final.v

crossing_matrix = python3 scripts/crossing_matrix.py --design designs/tpf_top$(GRADE_SUFFIX).json \
  --models $(CELL_MODELS) $(addprefix --model ,$(SCAN_SRAM_MODELS)) --sim "$(SIM) $(SIM_FLAGS) $(SIM_JOB_FLAGS)" \
  --seeds $(CROSSING_SEEDS) -j $(CROSSING_JOBS) --timeout $(CHECK_TIMEOUT) $(addprefix --listed-miss ,$(CROSSING_MISSES))

# The configuration write held from the first hclk cycle after hresetn, under both resets.
# The first bad case keeps no flag for a configuration write made while a transfer is in
# flight, so the held write is lost wherever the reset's own transfer goes first. The
# second raises obs_ready without waiting for initialization, so the held write's second
# transfer is applied after it. It needs a core reset that ends after the slave's own,
# which at 1 GHz seeds 1 and 2 never give, so it runs ten seeds.
CROSSING_HELD_CASE  := tests/cases/crossing_held_write_lost
CROSSING_READY_CASE := tests/cases/crossing_ready_before_init

.PHONY: crossing-matrix crossing-matrix-netlist crossing-held-write
crossing-held-write:
	$(crossing_matrix) --crossing cfg --reset both --work $(CROSSING_DIR)/held_write
	@$(call reject,$(crossing_matrix) --crossing cfg --reset both --patch $(CROSSING_HELD_CASE)/tpf_ahb_regs.patch \
	  --work $(CROSSING_DIR)/held_write_case, \
	  ^ +cfg both seed [0-9]+: .*ERROR cfg both .*: after both [0-9]+ transfers$(comma) the first with .*\[held_write_transfer\], \
	  $(CROSSING_DIR)/held_write_case.log)
	@$(call reject,$(crossing_matrix) --crossing cfg --reset both --seeds 10 \
	  --patch $(CROSSING_READY_CASE)/tpf_intake.patch --work $(CROSSING_DIR)/held_ready_case, \
	  ^ +cfg both seed [0-9]+: .*ERROR cfg both .*transfers were applied after obs_ready rose .*\[held_write_transfer\], \
	  $(CROSSING_DIR)/held_ready_case.log)

crossing-matrix:
	$(crossing_matrix) --work $(CROSSING_DIR)/rtl
	@$(call reject,$(crossing_matrix) --crossing cfg --seeds 1 --patch $(CROSSING_CASE)/tpf_ahb_regs.patch \
	  --work $(CROSSING_DIR)/case, \
	  ^ +cfg [a-z_]+ seed [0-9]+: .*CROSSING FAIL cfg transfer [0-9]+ applied [0-9a-f]+.*a write made while the transfer was in flight was sent with it, \
	  $(CROSSING_DIR)/case.log)

# The assembled final netlist of the top, with the slice's in all four instances. The
# monitor finds the crossing registers by their flops' instance names. The bad case renames
# the configuration request flop in a copy of the top's netlist.
CROSSING_NETLIST_CASE := tests/cases/crossing_register_renamed

crossing-matrix-netlist:
	$(crossing_matrix) --top-netlist $(CROSSING_TOP_NETLIST) --slice-netlist $(CROSSING_SLICE_NETLIST) \
	  --work $(CROSSING_DIR)/netlist
	@mkdir -p $(CROSSING_DIR)
	sed -f $(CROSSING_NETLIST_CASE)/rename.sed $(CROSSING_TOP_NETLIST) > $(CROSSING_DIR)/renamed_top.v
	@! cmp -s $(CROSSING_TOP_NETLIST) $(CROSSING_DIR)/renamed_top.v \
	  || { echo "$(CROSSING_NETLIST_CASE)/rename.sed changed nothing"; exit 1; }
	@$(call reject,$(crossing_matrix) --top-netlist $(CROSSING_DIR)/renamed_top.v \
	  --slice-netlist $(CROSSING_SLICE_NETLIST) --work $(CROSSING_DIR)/netlist_case, \
	  ^FAIL crossing_matrix: crossing registers not found in .*: u_ahb/cfg_req_q \(0 flops\), \
	  $(CROSSING_DIR)/netlist_case.log)
	@rm -f $(CROSSING_DIR)/renamed_top.v
