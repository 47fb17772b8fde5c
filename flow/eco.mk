# RELEASE 1.1 ECO
# Release 1.1 differs from 1.0 only in the reset value of CTRL. The patches in eco/ are
# applied to a copy of the RTL, bench and checks under build/eco/src, never to the
# checkout, so that make still rebuilds 1.0. The patched copy is synthesized only as the
# equivalence reference. The layout change is flow/scripts/eco_top.tcl on 1.0's routed
# top, written as the flow variant "eco" beside the base one.
ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN  := $(ECO_SRC)/designs/tpf_top$(GRADE_SUFFIX).json
ECO_SYNTH   := $(ECO_DIR)/synth
ECO_RESULTS := $(FLOW_BUILD)/tpf_top/results/asap7/tpf_top/eco
ECO_LOGS    := $(FLOW_BUILD)/tpf_top/logs/asap7/tpf_top/eco
ECO_REPORTS := $(FLOW_BUILD)/tpf_top/reports/asap7/tpf_top/eco
eco_files    = $(addprefix $(ECO_SRC)/,$(call design_files,tpf_top))
eco_flow     = $(call flow_make,tpf_top,$(TOP_NETLIST),$(TOP_SDC)) FLOW_VARIANT=eco

.PHONY: eco-src eco-synth eco-top eco-netlist eco-equiv eco-equiv-case

# PATCHED COPY
# The copy's design descriptions name the copy's files, so that sign-off and the checks
# read the patched RTL, bench and model. The 1 GHz grade is built from the copy, so both
# of its levels' descriptions are rewritten.
ECO_LEVELS := $(if $(GRADE_SUFFIX),tpf_slice$(GRADE_SUFFIX) tpf_top$(GRADE_SUFFIX),tpf_top)

eco-src: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_PATCHES) $(ECO_LEVELS:%=designs/%.json) $(wildcard rtl/*.v tb/*.sv tb/sram/*.v) scripts/xcheck_tb.sv
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/scripts
	cp -r rtl tb designs $(ECO_SRC)/
	cp scripts/xcheck_tb.sv $(ECO_SRC)/scripts/
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -F0 --forward --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	for level in $(ECO_LEVELS); do \
	  python3 -c 'import json, sys; \
	    design = json.load(open(sys.argv[1])); prefix = sys.argv[2] + "/"; \
	    design["files"] = [prefix + name for name in design["files"]]; \
	    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	    design["model"] = prefix + design["model"]; \
	    json.dump(design, open(sys.argv[3], "w"), indent=2)' designs/$$level.json $(ECO_SRC) $(ECO_SRC)/designs/$$level.json \
	    || exit 1; \
	done

# REFERENCE SYNTHESIS
eco-synth: $(ECO_SYNTH)/synth.v

$(ECO_SYNTH)/synth.v: $(ECO_DESIGN)
	$(call synthesize,tpf_top,$(ECO_SYNTH),$(eco_files))

# ECO ON THE ROUTED TOP
# The stage reads 1.0's final database and writes the variant's 6_1_fill.odb. The
# flow's final report and GDS merge then run on the variant as on the base.
eco-top: $(ECO_RESULTS)/6_final_pins.done

$(ECO_RESULTS)/6_1_fill.odb: $(TOP_RESULTS)/6_final.odb $(FLOW_SCRIPTS)/eco_top.tcl
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	mkdir -p $(ECO_RESULTS) $(ECO_DIR)
	$(eco_flow) ECO_START_ODB=$(TOP_RESULTS)/6_final.odb ECO_START_SDC=$(TOP_RESULTS)/6_final.sdc \
	  RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_top.tcl RUN_LOG_NAME_STEM=6_0_eco run > $(ECO_DIR)/eco_top.log 2>&1
	@grep -h "^ECO\|DRT-0199\|Error" $(ECO_LOGS)/6_0_eco.log
	@grep -q "^ECO written" $(ECO_LOGS)/6_0_eco.log || { echo "the ECO stage failed"; tail -30 $(ECO_LOGS)/6_0_eco.log; exit 1; }

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_1_fill.odb $(FLOW_SCRIPTS)/top_final_pre.tcl $(FLOW_SCRIPTS)/top_final_report.tcl
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(eco_flow) do-6_report > $(ECO_DIR)/eco_report.log 2>&1 || { tail -30 $(ECO_DIR)/eco_report.log; exit 1; }
	test -f $@

$(ECO_RESULTS)/6_final_pins.done: $(ECO_RESULTS)/6_final.def $(SLICE_RESULTS)/6_final.gds
	$(eco_flow) do-gds > $(ECO_DIR)/eco_gds.log 2>&1 || { tail -30 $(ECO_DIR)/eco_gds.log; exit 1; }
	$(KLAYOUT) -zz -rd source=$(ECO_RESULTS)/6_1_merged.gds -rd target=$(ECO_RESULTS)/6_final.gds \
	  -rd pin_datatype=251 -r $(FLOW_SCRIPTS)/gds_pins.py
	cp $(ECO_REPORTS)/6_final_summary.rpt $(ECO_DIR)/ 2>/dev/null || true
	touch $@

# EQUIVALENCE
# The ECO's netlist against the patched RTL, in a job of the top's own with the slice as
# a black box. The bad case is 1.0's routed netlist against the same RTL, which must fail
# as a difference.
ECO_NETLIST    := $(ECO_DIR)/netlists/tpf_top_eco.v
ECO_OLD_NETLIST := $(ECO_DIR)/netlists/tpf_top_1v0.v
ECO_PROVEN     ?= $(ECO_NETLIST)
ECO_EQ_DIR     ?= $(EQ_DIR)/tpf_top_eco

eco-netlist: $(ECO_RESULTS)/6_final_pins.done
	mkdir -p $(dir $(ECO_NETLIST))
	$(eco_flow) NETLIST_STAGE=6_final NETLIST_FILE=$(abspath $(ECO_NETLIST)) \
	  RUN_SCRIPT=$(FLOW_SCRIPTS)/write_netlist.tcl RUN_LOG_NAME_STEM=write_netlist run > $(ECO_DIR)/netlists/eco.log 2>&1
	$(call flow_make,tpf_top,$(TOP_NETLIST),$(TOP_SDC)) NETLIST_STAGE=6_final NETLIST_FILE=$(abspath $(ECO_OLD_NETLIST)) \
	  RUN_SCRIPT=$(FLOW_SCRIPTS)/write_netlist.tcl RUN_LOG_NAME_STEM=write_netlist run > $(ECO_DIR)/netlists/1v0.log 2>&1
	@grep -h "^NETLIST" $(ECO_DIR)/netlists/eco.log $(ECO_DIR)/netlists/1v0.log
	@test -s $(ECO_NETLIST) && test -s $(ECO_OLD_NETLIST)

eco-equiv: $(ECO_SYNTH)/synth.v
	$(call prove_placed,tpf_top,$(ECO_PROVEN),$(ECO_SYNTH),$(ECO_EQ_DIR),$(eco_files),tpf_top_eco)

eco-equiv-case: $(ECO_SYNTH)/synth.v
	@if $(MAKE) --no-print-directory eco-equiv ECO_PROVEN=$(ECO_OLD_NETLIST) ECO_EQ_DIR=$(EQ_DIR)/tpf_top_eco_case \
	  > $(EQ_DIR)/eco_case.log 2>&1; then \
	  echo "the equivalence check accepted release 1.0's netlist against the patched RTL"; exit 1; fi
	$(call expect_difference,$(EQ_DIR)/tpf_top_eco_case,$(EQ_DIR)/eco_case.log)
	@echo "the equivalence check rejected release 1.0's netlist against the patched RTL, as it must"

# PATHS THROUGH THE ECO'S GATE
# For the run record: worst setup and hold through each pin of the rewired gate, before
# (1.0's database and sign-off parasitics) and after, at both sign-off corners.
ECO_PATHS_BEFORE ?= $(TOP_RESULTS)/6_final.odb $(BUILD)/signoff/tpf_top/parasitics
ECO_PATHS_AFTER  ?= $(ECO_RESULTS)/6_final.odb $(BUILD)/signoff/tpf_top_eco/parasitics
eco_slice_lib     = $(SLICE_ABSTRACT)/tpf_slice_$(if $(filter SS,$(1)),slow,fast).lib

# $(1) before or after, $(2) database, $(3) parasitics folder, $(4) corner
eco_paths = ECO_DB=$(2) ECO_SPEF=$(3)/$(4).spef ECO_CORNER=$(4) ECO_SDC=constraints/tpf_top_func.sdc \
  ECO_LIBS="$(call corner_libs,$(4)) $(call eco_slice_lib,$(4))" $(CHECK_PNR) scripts/eco_paths.tcl \
  > $(ECO_DIR)/paths/$(1)_$(4).log 2>&1 || { tail -5 $(ECO_DIR)/paths/$(1)_$(4).log; exit 1; }; \
  grep "^ECOPATH" $(ECO_DIR)/paths/$(1)_$(4).log | sed "s/^/$(1) /";

.PHONY: eco-paths
eco-paths:
	@mkdir -p $(ECO_DIR)/paths
	@$(foreach corner,SS FF,$(call eco_paths,before,$(word 1,$(ECO_PATHS_BEFORE)),$(word 2,$(ECO_PATHS_BEFORE)),$(corner)))
	@$(foreach corner,SS FF,$(call eco_paths,after,$(word 1,$(ECO_PATHS_AFTER)),$(word 2,$(ECO_PATHS_AFTER)),$(corner)))
