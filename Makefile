include tools/tools.mk

# SPEED GRADE
# The 850 MHz grade builds under build/, the 1 GHz grade (GRADE=1ghz) under build/1ghz/,
# each with its own constraints, flow settings, sign-off configurations and results.
GRADE ?= 850
ifeq ($(GRADE),850)
BUILD := build
GRADE_SUFFIX :=
else ifeq ($(GRADE),1ghz)
BUILD := build/1ghz
GRADE_SUFFIX := _1ghz
else
$(error GRADE is 850 or 1ghz)
endif

# OUTLINE
# The top is an L (OUTLINE=L) or the rectangular derivative (OUTLINE=rect), which is built
# at 850 MHz under build/rect/ around the 850 MHz grade's slice, read by path from build/.
# The rectangle never builds a slice of its own.
OUTLINE ?= L
ifeq ($(OUTLINE),L)
SLICE_BUILD    := $(BUILD)
TOP_LEVEL      := tpf_top$(GRADE_SUFFIX)
TOP_CONFIG_TAG := $(GRADE_SUFFIX)
else ifeq ($(OUTLINE),rect)
ifneq ($(GRADE),850)
$(error the rectangular top is built at 850 MHz only)
endif
SLICE_BUILD    := $(BUILD)
BUILD          := build/rect
TOP_LEVEL      := tpf_top_rect
TOP_CONFIG_TAG := _rect
else
$(error OUTLINE is L or rect)
endif
SLICE_LEVEL := tpf_slice$(GRADE_SUFFIX)
TOP_CONFIG  := flow/tpf_top/config$(TOP_CONFIG_TAG).mk
TOP_OUTLINE := $(OUTLINE)

REPLAY_STREAMS ?= 12
SYNTH_DIR      ?= $(BUILD)/synth
EQ_DIR         ?= $(BUILD)/eq

# RTL files of a level, from its design description, else every file in rtl/
design_files = $(or $(if $(wildcard designs/$(1).json),$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)),$(wildcard rtl/*.v))

# LEVELS
SDC_tpf_slice    = constraints/tpf_slice$(GRADE_SUFFIX)_flow.sdc
MACROS_tpf_slice = fakeram7_256x34 fakeram_256x64
SDC_tpf_top      = constraints/tpf_top$(GRADE_SUFFIX)_flow.sdc
MACROS_tpf_top   = fakeram7_2048x39
BOXES_tpf_top    = tpf_slice

# SYNTHESIS
.PHONY: synth-slice synth-top
synth-slice:
	$(call synthesize,tpf_slice,$(SYNTH_DIR)/tpf_slice)
synth-top:
	$(call synthesize,tpf_top,$(SYNTH_DIR)/tpf_top)

$(SYNTH_DIR)/%/synth.v:
	$(call synthesize,$*,$(SYNTH_DIR)/$*)

# EQUIVALENCE
.PHONY: equiv-slice
equiv-slice: $(SYNTH_DIR)/tpf_slice/synth.v
	$(call prove,tpf_slice,$(SYNTH_DIR)/tpf_slice,$(EQ_DIR)/tpf_slice)

# The globally placed slice, with its chains stitched, as make gpl-slice left it. The
# netlist is written again on every call, without taps and other physical-only cells.
PLACED_STAGE    ?= 3_3_place_gp
PLACED_NETLIST  := $(EQ_DIR)/netlists/tpf_slice_placed.v
PLACED_PROVEN   ?= $(PLACED_NETLIST)
PLACED_EQ_DIR   ?= $(EQ_DIR)/tpf_slice_placed
PLACED_CASE     := tests/cases/equiv_placed_gate

.PHONY: netlist-slice-placed equiv-slice-placed equiv-slice-placed-case
netlist-slice-placed:
	@test -f $(SLICE_RESULTS)/$(PLACED_STAGE).odb || { echo "no $(PLACED_STAGE).odb: run make gpl-slice"; exit 1; }
	mkdir -p $(dir $(PLACED_NETLIST))
	NETLIST_STAGE=$(PLACED_STAGE) NETLIST_FILE=$(abspath $(PLACED_NETLIST)) \
	  $(MAKE) --no-print-directory script-slice SCRIPT=flow/scripts/write_netlist.tcl \
	  > $(dir $(PLACED_NETLIST))write_netlist.log 2>&1 || { tail -20 $(dir $(PLACED_NETLIST))write_netlist.log; exit 1; }
	@grep "^NETLIST" $(dir $(PLACED_NETLIST))write_netlist.log

equiv-slice-placed: netlist-slice-placed $(SYNTH_DIR)/tpf_slice/synth.v
	$(call prove_placed,tpf_slice,$(PLACED_PROVEN),$(SYNTH_DIR)/tpf_slice,$(PLACED_EQ_DIR))

# The proof must reject the placed netlist with one gate changed, and say so as a
# difference, not as a refusal or a run out of time.
equiv-slice-placed-case: netlist-slice-placed
	sed -f $(PLACED_CASE)/mutate.sed $(PLACED_NETLIST) > $(EQ_DIR)/netlists/tpf_slice_placed_case.v
	@! cmp -s $(PLACED_NETLIST) $(EQ_DIR)/netlists/tpf_slice_placed_case.v \
	  || { echo "$(PLACED_CASE)/mutate.sed changed nothing"; exit 1; }
	@if $(MAKE) --no-print-directory equiv-slice-placed PLACED_PROVEN=$(EQ_DIR)/netlists/tpf_slice_placed_case.v \
	  PLACED_EQ_DIR=$(EQ_DIR)/tpf_slice_placed_case > $(EQ_DIR)/placed_case.log 2>&1; then \
	  echo "the equivalence check accepted $(PLACED_CASE)"; exit 1; fi
	$(call expect_difference,$(EQ_DIR)/tpf_slice_placed_case,$(EQ_DIR)/placed_case.log)
	@echo "the equivalence check rejected $(PLACED_CASE), as it must"

# EARLY SIGN-OFF
# Constraints of every mode before routing, on the synthesized netlist unless a placed
# DEF is given (make early-slice EARLY_SLICE=build/flow/tpf_slice/global_placed.def).
# GRADE=1ghz runs the 1 GHz grade's configurations.
EARLY_SLICE ?= $(SYNTH_DIR)/tpf_slice/synth.v
EARLY_TOP   ?= $(SYNTH_DIR)/tpf_top/synth.v

.PHONY: early-slice early-top
early-slice: $(EARLY_SLICE)
	signoff run signoff/$(SLICE_LEVEL).toml -j $(THREADS) --early $<
early-top: $(EARLY_TOP)
	signoff run signoff/$(TOP_LEVEL).toml -j $(THREADS) --early $<

# PLACEMENT AND ROUTING
-include flow/flow.mk

# PLACEMENT GATE
# The globally placed slice, once for each mode's SDC. It fails on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or a loose supply pin.
# Registers behind a clock gate that the mode holds shut, and what they drive, are listed
# apart.
GATE_MODES ?= func bist shift capture
GATE_SDCS  ?= constraints
GATE_LOG    = $(BUILD)/flow/tpf_slice/logs/asap7/tpf_slice/base/placement_gate.log
GATE_MISSES = STA-036[0-9]\].*not found|STA-0471|GATE FAIL

.PHONY: gate-slice
gate-slice:
	@for mode in $(GATE_MODES); do \
	  GATE_MODE=$$mode GATE_SDC=$(abspath $(GATE_SDCS))/tpf_slice$(GRADE_SUFFIX)_$$mode.sdc \
	    $(MAKE) --no-print-directory script-slice SCRIPT=flow/scripts/placement_gate.tcl > /dev/null 2>&1; \
	  status=$$?; \
	  grep -E "$(GATE_MISSES)" $(GATE_LOG) | head -20; \
	  if [ $$status -ne 0 ] || grep -qE "$(GATE_MISSES)" $(GATE_LOG) || ! grep -q "^GATE macros" $(GATE_LOG); then \
	    echo "placement gate failed in mode $$mode"; exit 1; \
	  fi; \
	  grep "^GATE macros" $(GATE_LOG) | sed "s/^/$$mode: /"; \
	done

# The gate must reject a constraint on a register that does not exist, and registers left
# without a clock other than by a clock gate that the mode holds shut.
.PHONY: gate-slice-case
gate-slice-case:
	@if $(MAKE) --no-print-directory gate-slice GATE_MODES=func GATE_SDCS=tests/cases/placement_gate_unmatched \
	  > build/flow/gate_case.log 2>&1; then \
	  echo "the placement gate accepted tests/cases/placement_gate_unmatched"; exit 1; fi
	@grep -q "no_such_register/D' not found" build/flow/gate_case.log \
	  || { echo "the placement gate failed the bad case for another reason"; tail build/flow/gate_case.log; exit 1; }
	@echo "the placement gate rejected tests/cases/placement_gate_unmatched, as it must"
	@if $(MAKE) --no-print-directory gate-slice GATE_MODES=func GATE_SDCS=tests/cases/placement_gate_unclocked \
	  > build/flow/gate_unclocked_case.log 2>&1; then \
	  echo "the placement gate accepted tests/cases/placement_gate_unclocked"; exit 1; fi
	@grep -q "GATE FAIL unconstrained endpoint" build/flow/gate_unclocked_case.log \
	  || { echo "the placement gate failed the bad case for another reason"; tail build/flow/gate_unclocked_case.log; exit 1; }
	@echo "the placement gate rejected tests/cases/placement_gate_unclocked, as it must"

# OWN CHECKS
-include scripts/checks.mk
-include scripts/mutants.mk
-include scripts/crossing.mk
-include scripts/directed.mk
-include scripts/reset_data.mk
-include scripts/close_ring.mk

# HAND-OFF
-include flow/handoff.mk

# SIGN-OFF
# Each grade from synthesis to GDS, sign-off on each level, then the project's own checks
# on the sign-off netlists and the hand-off views, the grades side by side. SIGNOFF_FLAGS=--release runs the
# release bars, and GRADES=850 or GRADES=1ghz runs one grade alone.
.PHONY: signoff
signoff:
	bash scripts/signoff.sh

# CONTINUOUS INTEGRATION
# The checks of every landing, as .ci/run calls them.
.PHONY: ci model
ci:
	bash scripts/ci.sh

# Protocol models, outside CI.
model:
	$(MAKE) -C model
