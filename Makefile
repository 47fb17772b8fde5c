include tools/tools.mk

REPLAY_STREAMS ?= 12
SYNTH_DIR      ?= build/synth
EQ_DIR         ?= build/eq

# RTL files of a level, from its design description, else every file in rtl/
design_files = $(or $(if $(wildcard designs/$(1).json),$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)),$(wildcard rtl/*.v))

# LEVELS
SDC_tpf_slice    = constraints/tpf_slice_flow.sdc
MACROS_tpf_slice = fakeram7_256x34 fakeram_256x64
SDC_tpf_top      = constraints/tpf_top_flow.sdc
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

# EARLY SIGN-OFF
# Constraints of every mode before routing, on the synthesized netlist unless a placed
# DEF is given (make early-slice EARLY_SLICE=build/flow/tpf_slice/global_placed.def).
EARLY_SLICE ?= $(SYNTH_DIR)/tpf_slice/synth.v
EARLY_TOP   ?= $(SYNTH_DIR)/tpf_top/synth.v

.PHONY: early-slice early-top
early-slice: $(EARLY_SLICE)
	signoff run signoff/tpf_slice.toml -j $(THREADS) --early $<
early-top: $(EARLY_TOP)
	signoff run signoff/tpf_top.toml -j $(THREADS) --early $<

# PLACEMENT AND ROUTING
-include flow/flow.mk
