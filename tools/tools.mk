# TOOLS
SYNTH         ?= gatesyn
SYNTH_FLAGS   ?=
PNR           ?= laypnr
PNR_FLAGS     ?= -exit -no_init
SIM           ?= poppy
SIM_FLAGS     ?= sim
SIM_JOB_FLAGS ?= --threads 1 --build-threads 1  # one thread a simulation where checks run several
# Two-state from a random start, as sign-off runs the bench. $(1) seed, $(2) the design's top.
sim_random_start = --two-state=random:$(1) --two-state-module $(2)
# A parameter of a top module: $(1) name, $(2) value.
sim_top_parameter = -G$(1)=$(2)
EQCHECK       ?= eqcheck
EQCHECK_FLAGS ?=

THREADS  ?= 4
SYNTH_VT ?= RVT LVT
NLDM_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM

# SYNTHESIS
# $(1) level, $(2) output folder, $(3) RTL files in place of the level's own (a patched
# copy). The level's SDC, macros and black boxes come from SDC_<level>, MACROS_<level> and
# BOXES_<level>.
define synthesize
	mkdir -p $(2)
	$(SYNTH) $(SYNTH_FLAGS) tools/synth.tcl top=$(1) out=$(2) sdc=$(SDC_$(1)) \
	  threads=$(THREADS) vt="$(SYNTH_VT)" param=REPLAY_STREAMS=$(REPLAY_STREAMS) \
	  $(foreach macro,$(MACROS_$(1)),macro_lib=$(NLDM_DIR)/$(macro).lib) \
	  $(foreach box,$(BOXES_$(1)),blackbox=$(box)) \
	  -- $(or $(3),$(call design_files,$(1))) > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
	$(if $(BOXES_$(1)),python3 scripts/box_parameters.py $(2)/synth.v REPLAY_STREAMS=$(REPLAY_STREAMS))
	grep -h "^Note: \[FLOW-040\]" $(2)/synth.log
	cat $(2)/cells.txt
endef

# EQUIVALENCE
# The checker refuses inputs reached through a link or lying in its own folder, so it
# runs in the real path of the work folder with its inputs in in/.
EQ_LIBS = $(foreach vt,$(SYNTH_VT),$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz \
            INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
            SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz,$(NLDM_DIR)/asap7sc7p5t_$(group)))

# $(1) level, $(2) work folder, $(3) outputs that the netlist lacks, $(4) RTL files in place
# of the level's own
define eq_reference
	rm -rf $(2)
	mkdir -p $(2)/in
	$(SYNTH) ref --top $(1) --threads $(THREADS) -G REPLAY_STREAMS=$(REPLAY_STREAMS) \
	  $(foreach lib,$(EQ_LIBS) $(foreach macro,$(MACROS_$(1)),$(NLDM_DIR)/$(macro).lib),--lib $(lib)) \
	  $(foreach box,$(BOXES_$(1)),--blackbox $(box)) $(foreach port,$(3),--remove-port $(port)) \
	  -o $(2)/in/ref.v --findings $(2)/in/ref.findings $(or $(4),$(call design_files,$(1))) > $(2)/ref.log 2>&1 \
	  || { tail -20 $(2)/ref.log; exit 1; }
endef

# $(1) level, $(2) work folder, $(3) job
define eq_run
	sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(EQ_LIBS) $(foreach macro,$(MACROS_$(1)),$(NLDM_DIR)/$(macro).lib)))|' \
	  -e 's|@THREADS@|$(THREADS)|' tools/eqcheck/$(3).yaml > $(2)/job.yaml
	cd $$(realpath $(2)) && $(EQCHECK) $(EQCHECK_FLAGS) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; grep -hs '^"resources"' eqcheck.json; exit $$status
endef

# $(1) level, $(2) synthesis folder, $(3) work folder
define prove
	$(call eq_reference,$(1),$(3))
	cp $(2)/synth.v $(3)/in/net.v
	cp -r $(2)/stages $(3)/in/stages
	$(call eq_run,$(1),$(3),$(1))
endef

# Netlist after scan stitching. $(1) level, $(2) netlist, $(3) synthesis folder, $(4) work
# folder, $(5) RTL files in place of the level's own, $(6) job in place of <level>_placed. The chains end on the scan outputs, which the RTL ties low, so those ports
# are taken off the reference and turned into wires in a copy of the netlist. The job
# holds scan_en low.
SCAN_OUT_PORT ?= scan_out

define prove_placed
	$(call eq_reference,$(1),$(4),$(SCAN_OUT_PORT),$(5))
	sed -e '1,/);/{/^ *$(SCAN_OUT_PORT),$$/d}' \
	  -e 's/^ *output \(\[[0-9]*:[0-9]*\] \)\{0,1\}$(SCAN_OUT_PORT);/ wire \1$(SCAN_OUT_PORT);/' $(2) > $(4)/in/net.v
	perl -0pi -e 's/,\s*$(SCAN_OUT_PORT)\);/);/' $(4)/in/net.v
	! grep -q "^ *output .*\b$(SCAN_OUT_PORT);" $(4)/in/net.v
	cp -r $(3)/stages $(4)/in/stages
	$(call eq_run,$(1),$(4),$(or $(6),$(1)_placed))
endef

# $(1) work folder of a proof that had to fail, $(2) its make log. Only a difference
# found (exit 1) counts, not a refusal or an undecided answer.
define expect_difference
	@grep -h "Verdict" $(1)/eqcheck.log | cut -c1-200
	@grep "Verdict:" $(1)/eqcheck.log | grep -q "(exit 1)" \
	  || { echo "the check failed for another reason than a difference"; tail $(2); exit 1; }
endef

empty :=
space := $(empty) $(empty)
comma := ,
