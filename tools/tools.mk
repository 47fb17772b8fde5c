# TOOLS
SYNTH         ?= gatesyn
SYNTH_FLAGS   ?=
PNR           ?= laypnr
PNR_FLAGS     ?= -exit -no_init
SIM           ?= poppy
SIM_FLAGS     ?= sim
EQCHECK       ?= eqcheck
EQCHECK_FLAGS ?=

THREADS  ?= 4
SYNTH_VT ?= RVT LVT
NLDM_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM

# SYNTHESIS
# $(1) level, $(2) output folder. The level's SDC, macros and black boxes come from
# SDC_<level>, MACROS_<level> and BOXES_<level>.
define synthesize
	mkdir -p $(2)
	$(SYNTH) $(SYNTH_FLAGS) tools/synth.tcl top=$(1) out=$(2) sdc=$(SDC_$(1)) \
	  threads=$(THREADS) vt="$(SYNTH_VT)" param=REPLAY_STREAMS=$(REPLAY_STREAMS) \
	  $(foreach macro,$(MACROS_$(1)),macro_lib=$(NLDM_DIR)/$(macro).lib) \
	  $(foreach box,$(BOXES_$(1)),blackbox=$(box)) \
	  -- $(call design_files,$(1)) > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
	grep -h "^Note: \[FLOW-040\]" $(2)/synth.log
	cat $(2)/cells.txt
endef

# EQUIVALENCE
# $(1) level, $(2) synthesis folder, $(3) work folder. The checker refuses inputs
# reached through a link or lying in its own folder, so it runs in the real folder
# with its inputs in in/.
EQ_LIBS = $(foreach vt,$(SYNTH_VT),$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz \
            INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
            SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz,$(NLDM_DIR)/asap7sc7p5t_$(group)))

define prove
	rm -rf $(3)
	mkdir -p $(3)/in
	$(SYNTH) ref --top $(1) --threads $(THREADS) -G REPLAY_STREAMS=$(REPLAY_STREAMS) \
	  $(foreach lib,$(EQ_LIBS) $(foreach macro,$(MACROS_$(1)),$(NLDM_DIR)/$(macro).lib),--lib $(lib)) \
	  $(foreach box,$(BOXES_$(1)),--blackbox $(box)) \
	  -o $(3)/in/ref.v --findings $(3)/in/ref.findings $(call design_files,$(1)) > $(3)/ref.log 2>&1 \
	  || { tail -20 $(3)/ref.log; exit 1; }
	cp $(2)/synth.v $(3)/in/net.v
	cp -r $(2)/stages $(3)/in/stages
	sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(EQ_LIBS) $(foreach macro,$(MACROS_$(1)),$(NLDM_DIR)/$(macro).lib)))|' \
	  -e 's|@THREADS@|$(THREADS)|' tools/eqcheck/$(1).yaml > $(3)/job.yaml
	cd $$(realpath $(3)) && $(EQCHECK) $(EQCHECK_FLAGS) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; exit $$status
endef

empty :=
space := $(empty) $(empty)
comma := ,
