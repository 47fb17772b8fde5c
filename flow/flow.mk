# LAYOUT FLOW
# Both levels run the stock flow with the hooks in flow/scripts, from the
# synthesized netlist on. PNR names the place and route tool (tools/tools.mk).
FLOW_DIR      := $(abspath flow)
FLOW_SCRIPTS  := $(FLOW_DIR)/scripts
FLOW_BUILD    := $(abspath $(BUILD)/flow)
SLICE_FLOW    := $(abspath $(SLICE_BUILD)/flow)
FLOW_THREADS  ?= 8
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
OPENROAD_VIEWER ?= openroad
KLAYOUT         ?= klayout

SLICE_NETLIST ?= $(SYNTH_DIR)/tpf_slice/synth.v
SLICE_SDC     ?= constraints/tpf_slice$(GRADE_SUFFIX)_flow.sdc
TOP_NETLIST   ?= $(SYNTH_DIR)/tpf_top/synth.v
TOP_SDC       ?= constraints/tpf_top$(GRADE_SUFFIX)_flow.sdc
PNR_EXE        = $(shell command -v $(PNR))

# The slice is filled with plain fillers only, because decap cells placed
# after routing can break spacing to the wires. Given on the command line,
# since the platform adds its decap cells to any list set in a configuration.
FILL_tpf_slice := FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

# The slice's folders are the grade's, also for the rectangular top.
flow_home    = $(if $(filter tpf_slice,$(1)),$(SLICE_FLOW),$(FLOW_BUILD))/$(1)
flow_results = $(call flow_home,$(1))/results/asap7/$(1)/base
flow_logs    = $(call flow_home,$(1))/logs/asap7/$(1)/base
flow_reports = $(call flow_home,$(1))/reports/asap7/$(1)/base

# $(1) level, $(2) netlist, $(3) SDC. The netlist and SDC are copied in by
# the rules below, so the stock synthesis step is marked as done (-o).
flow_make = test -n "$(PNR_EXE)" || { echo "no place and route tool: set PNR"; exit 1; }; \
  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath $(CONFIG_$(1))) WORK_HOME=$(if $(filter tpf_slice,$(1)),$(SLICE_FLOW),$(FLOW_BUILD))/$(1) \
    FLOW_SCRIPTS=$(FLOW_SCRIPTS) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS) \
    SYNTH_NETLIST_FILES=$(abspath $(2)) SDC_FILE=$(abspath $(3)) \
    DONT_USE_CELLS='$(FLOW_DONT_USE)' DONT_BUFFER_PORTS=1 SLICE_ABSTRACT=$(SLICE_ABSTRACT) \
    $(if $(filter rect,$(OUTLINE)),SLICE_GDS=$(SLICE_RESULTS)/6_final.gds) \
    $(if $(FILL_$(1)),FILL_CELLS='$(FILL_$(1))') \
    -o $(call flow_results,$(1))/1_2_yosys.v -o $(call flow_results,$(1))/1_2_yosys.sdc
CONFIG_tpf_slice := flow/tpf_slice/config$(GRADE_SUFFIX).mk
CONFIG_tpf_top   := $(TOP_CONFIG)

ASAP7_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)
SLICE_LEFS := $(ASAP7_LEFS) $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram7_256x34.lef fakeram_256x64.lef)

SLICE_RESULTS  := $(call flow_results,tpf_slice)
SLICE_ABSTRACT := $(SLICE_FLOW)/tpf_slice/abstract
TOP_RESULTS    := $(call flow_results,tpf_top)

# INPUTS
# A netlist or SDC that differs from the flow's copy restarts the flow at its
# first stage. The flow's SDC sources the level's common SDC from its own
# folder, so that is copied beside it.
refresh = mkdir -p $(dir $(2)) && (cmp -s $(1) $(2) || { cp $(1) $(2) && rm -f $(dir $(2))1_synth.odb; })

$(SLICE_RESULTS)/1_2_yosys.v: $(SLICE_NETLIST) FORCE
	$(call refresh,$<,$@)
$(SLICE_RESULTS)/1_2_yosys.sdc: $(SLICE_SDC) FORCE
	$(call refresh,constraints/tpf_slice.sdc,$(@D)/tpf_slice.sdc)
	$(call refresh,$<,$@)
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST) FORCE
	$(call refresh,$<,$@)
$(TOP_RESULTS)/1_2_yosys.sdc: $(TOP_SDC) FORCE
	$(call refresh,constraints/tpf_top.sdc,$(@D)/tpf_top.sdc)
	$(call refresh,$<,$@)

.PHONY: FORCE
FORCE:

SLICE_INPUTS := $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/1_2_yosys.sdc
TOP_INPUTS   := $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc

# SLICE
.PHONY: gpl-slice place-slice abstract-slice picture-slice congestion-slice
gpl-slice: $(SLICE_INPUTS)
	$(call flow_make,tpf_slice,$(SLICE_NETLIST),$(SLICE_SDC)) $(SLICE_RESULTS)/3_3_place_gp.odb
	cp $(SLICE_RESULTS)/3_3_place_gp.def $(FLOW_BUILD)/tpf_slice/global_placed.def
	cp $(call flow_reports,tpf_slice)/scan_chains.txt $(FLOW_BUILD)/tpf_slice/scan_chains.txt

place-slice: gpl-slice
	$(call flow_make,tpf_slice,$(SLICE_NETLIST),$(SLICE_SDC)) $(SLICE_RESULTS)/3_place.odb $(SLICE_RESULTS)/3_place.sdc
	cp $(SLICE_RESULTS)/3_5_place_dp.def $(FLOW_BUILD)/tpf_slice/placed.def
	cp $(call flow_reports,tpf_slice)/3_place_timing.rpt $(call flow_reports,tpf_slice)/3_place_sram_paths.rpt $(FLOW_BUILD)/tpf_slice/
	@cd $(call flow_logs,tpf_slice) && grep -H "^Elapsed time" [123]_*.log | sed 's/\.log:Elapsed time://; s/\[h:\]min:sec\..*//'

# Early views of the placed slice, so that the top can start before the
# slice is routed. views-slice replaces them.
abstract-slice: place-slice
	for corner in slow fast typical; do \
	  $(call flow_make,tpf_slice,$(SLICE_NETLIST),$(SLICE_SDC)) VIEW_CORNER=$$corner VIEW_STAGE=3_place \
	    RUN_SCRIPT=$(FLOW_SCRIPTS)/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner run || exit 1; \
	done

congestion-slice: place-slice
	$(call flow_make,tpf_slice,$(SLICE_NETLIST),$(SLICE_SDC)) \
	  RUN_SCRIPT=$(FLOW_SCRIPTS)/congestion.tcl run

# Any script in a session of the slice's flow, on its results as they stand:
# make script-slice SCRIPT=file.tcl
.PHONY: script-slice
script-slice:
	$(call flow_make,tpf_slice,$(SLICE_NETLIST),$(SLICE_SDC)) \
	  RUN_SCRIPT=$(abspath $(SCRIPT)) RUN_LOG_NAME_STEM=$(basename $(notdir $(SCRIPT))) run

picture-slice: place-slice
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_BUILD)/tpf_slice/placed.def \
	  PICTURE_LEFS="$(SLICE_LEFS)" PICTURE_PNG=$(FLOW_BUILD)/tpf_slice/placed.png \
	  $(OPENROAD_VIEWER) -no_splash -exit $(FLOW_SCRIPTS)/picture.tcl

# SLICE LAYOUT
# Clock tree, global and detailed route, fill, the final database, DEF and
# GDS, each stage saved, so that make restarts from the one whose input
# changed. Each stage's summary of slack, clock and area is copied beside the
# layout.
SLICE_REPORTS := $(call flow_reports,tpf_slice)
SLICE_LOGS    := $(call flow_logs,tpf_slice)

.PHONY: cts-slice grt-slice route-slice views-slice
cts-slice: place-slice
	$(call flow_make,tpf_slice,$(SLICE_NETLIST),$(SLICE_SDC)) $(SLICE_RESULTS)/4_cts.odb $(SLICE_RESULTS)/4_cts.sdc
	cp $(SLICE_REPORTS)/4_cts_summary.rpt $(FLOW_BUILD)/tpf_slice/

grt-slice: cts-slice
	$(call flow_make,tpf_slice,$(SLICE_NETLIST),$(SLICE_SDC)) $(SLICE_RESULTS)/5_1_grt.odb
	cp $(SLICE_REPORTS)/5_1_grt_summary.rpt $(FLOW_BUILD)/tpf_slice/

route-slice: grt-slice
	$(call flow_make,tpf_slice,$(SLICE_NETLIST),$(SLICE_SDC)) $(SLICE_LOGS)/6_report.log \
	  $(SLICE_RESULTS)/6_final.v $(SLICE_RESULTS)/6_final.sdc
	$(MAKE) --no-print-directory $(SLICE_RESULTS)/6_final_pins.done $(FLOW_BUILD)/tpf_slice/routed.png
	cp $(SLICE_REPORTS)/6_final_summary.rpt $(FLOW_BUILD)/tpf_slice/
	@cd $(SLICE_LOGS) && grep -H "^Elapsed time" [3456]_*.log | sed 's/\.log:Elapsed time://; s/\[h:\]min:sec\..*//'

# The final GDS is the merged stream with its pin shapes on the drawn layers.
# It is streamed only when the final DEF is new, since the stock rule for the
# stream always runs.
$(SLICE_RESULTS)/6_final_pins.done: $(SLICE_RESULTS)/6_final.def $(FLOW_SCRIPTS)/gds_pins.py
	$(call flow_make,tpf_slice,$(SLICE_NETLIST),$(SLICE_SDC)) do-gds
	$(KLAYOUT) -zz -rd source=$(SLICE_RESULTS)/6_1_merged.gds -rd target=$(SLICE_RESULTS)/6_final.gds \
	  -rd pin_datatype=251 -r $(FLOW_SCRIPTS)/gds_pins.py
	touch $@

$(FLOW_BUILD)/tpf_slice/routed.png: $(SLICE_RESULTS)/6_final.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_LEFS="$(SLICE_LEFS)" PICTURE_PNG=$@ \
	  $(OPENROAD_VIEWER) -no_splash -exit $(FLOW_SCRIPTS)/picture.tcl

# Views of the routed slice for the top, one corner a session.
views-slice: route-slice
	for corner in slow fast typical; do \
	  $(call flow_make,tpf_slice,$(SLICE_NETLIST),$(SLICE_SDC)) VIEW_CORNER=$$corner VIEW_STAGE=6_final \
	    RUN_SCRIPT=$(FLOW_SCRIPTS)/write_abstract.tcl RUN_LOG_NAME_STEM=views_$$corner run || exit 1; \
	done
	ls -l $(SLICE_ABSTRACT)

# The rectangular top reads the 850 MHz grade's slice and never builds one.
ifeq ($(OUTLINE),rect)
$(SLICE_ABSTRACT)/tpf_slice.lef $(SLICE_RESULTS)/6_final.gds:
	@echo "no $@: build the 850 MHz grade's slice first (make views-slice)"; exit 1
SLICE_GOALS := synth-slice gpl-slice place-slice abstract-slice congestion-slice script-slice picture-slice \
  cts-slice grt-slice route-slice views-slice gate-slice gate-slice-case equiv-slice equiv-slice-placed \
  equiv-slice-placed-case check-floorplan early-slice
ifneq ($(filter $(SLICE_GOALS),$(MAKECMDGOALS)),)
$(error the rectangular top builds no slice: run $(filter $(SLICE_GOALS),$(MAKECMDGOALS)) without OUTLINE=rect)
endif
else
$(SLICE_ABSTRACT)/tpf_slice.lef:
	$(MAKE) --no-print-directory views-slice
endif

# TOP
# The top reads the slice's views as abstract-slice or views-slice last wrote
# them, and merges the slice's routed GDS into its own. Each stage's summary
# of slack, clock arrival and area is copied beside the layout.
TOP_REPORTS  := $(call flow_reports,tpf_top)
TOP_LOGS     := $(call flow_logs,tpf_top)
FILL_tpf_top := $(FILL_tpf_slice)

.PHONY: gpl-top place-top cts-top grt-top route-top
gpl-top: $(TOP_INPUTS) $(SLICE_ABSTRACT)/tpf_slice.lef
	$(call flow_make,tpf_top,$(TOP_NETLIST),$(TOP_SDC)) $(TOP_RESULTS)/3_3_place_gp.odb
	cp $(TOP_RESULTS)/3_3_place_gp.def $(FLOW_BUILD)/tpf_top/global_placed.def

place-top: gpl-top
	$(call flow_make,tpf_top,$(TOP_NETLIST),$(TOP_SDC)) $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc
	cp $(TOP_RESULTS)/3_5_place_dp.def $(FLOW_BUILD)/tpf_top/placed.def
	cp $(TOP_REPORTS)/3_place_timing.rpt $(TOP_REPORTS)/3_place_sram_paths.rpt $(FLOW_BUILD)/tpf_top/

cts-top: place-top
	$(call flow_make,tpf_top,$(TOP_NETLIST),$(TOP_SDC)) $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc
	cp $(TOP_REPORTS)/4_cts_summary.rpt $(FLOW_BUILD)/tpf_top/

grt-top: cts-top
	$(call flow_make,tpf_top,$(TOP_NETLIST),$(TOP_SDC)) $(TOP_RESULTS)/5_1_grt.odb
	cp $(TOP_REPORTS)/5_1_grt_summary.rpt $(FLOW_BUILD)/tpf_top/

route-top: grt-top $(SLICE_RESULTS)/6_final.gds
	$(call flow_make,tpf_top,$(TOP_NETLIST),$(TOP_SDC)) finish
	$(MAKE) --no-print-directory $(TOP_RESULTS)/6_final_pins.done $(FLOW_BUILD)/tpf_top/routed.png
	cp $(TOP_REPORTS)/6_final_summary.rpt $(FLOW_BUILD)/tpf_top/
	@cd $(TOP_LOGS) && grep -H "^Elapsed time" [3456]_*.log | sed 's/\.log:Elapsed time://; s/\[h:\]min:sec\..*//'

$(TOP_RESULTS)/6_final_pins.done: $(TOP_RESULTS)/6_1_merged.gds
	$(KLAYOUT) -zz -rd source=$< -rd target=$(TOP_RESULTS)/6_final.gds \
	  -rd pin_datatype=251 -r $(FLOW_SCRIPTS)/gds_pins.py
	touch $@

# RELEASE 1.1'S PINS
# Every grade places the top's pins from flow/tpf_top/pins_1v1.tcl, which this target
# writes from release 1.1's routed top DEF, the ECO variant of a build of its commit
# (PINS_1V1_DEF=<clone of bb513fb>/build/flow/tpf_top/results/asap7/tpf_top/eco/6_final.def).
.PHONY: top-pins-1v1
top-pins-1v1:
	@test -n "$(PINS_1V1_DEF)" || { echo "give PINS_1V1_DEF, release 1.1's routed top DEF"; exit 1; }
	python3 flow/scripts/pins_from_def.py $(PINS_1V1_DEF) \
	  flow/tpf_top/pins_1v1.tcl --source "release 1.1's routed top DEF"

# Pictures with the supply straps hidden, so that cells, macros and signal
# wires show.
TOP_LEFS := $(ASAP7_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeram7_2048x39.lef $(SLICE_ABSTRACT)/tpf_slice.lef
top_picture = QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_LEFS="$(TOP_LEFS)" PICTURE_PNG=$(2) \
  $(OPENROAD_VIEWER) -no_splash -exit $(FLOW_SCRIPTS)/top_picture.tcl

.PHONY: script-top
script-top:
	$(call flow_make,tpf_top,$(TOP_NETLIST),$(TOP_SDC)) \
	  RUN_SCRIPT=$(abspath $(SCRIPT)) RUN_LOG_NAME_STEM=$(basename $(notdir $(SCRIPT))) run

# WORST PATHS BY CLASS
# make path-classes-slice CLASS_STAGE=3_place, and the same for the top, for a run record.
CLASS_STAGE ?= 3_place
.PHONY: path-classes-slice path-classes-top
path-classes-slice:
	@CLASS_STAGE=$(CLASS_STAGE) CLASS_SDC=$(abspath constraints/tpf_slice$(GRADE_SUFFIX)_func.sdc) \
	  $(MAKE) --no-print-directory script-slice SCRIPT=flow/scripts/path_classes.tcl > /dev/null 2>&1; \
	  grep -h "^CLASS\|Error" $(call flow_logs,tpf_slice)/path_classes.log
path-classes-top:
	@CLASS_STAGE=$(CLASS_STAGE) CLASS_SDC=$(abspath constraints/tpf_top$(GRADE_SUFFIX)_func.sdc) \
	  $(MAKE) --no-print-directory script-top SCRIPT=flow/scripts/path_classes.tcl > /dev/null 2>&1; \
	  grep -h "^CLASS\|Error" $(call flow_logs,tpf_top)/path_classes.log

# SLICE LINK LENGTHS
# Routed length of the slice links and the top's port nets, for the plan's wire budgets.
.PHONY: link-lengths-top
link-lengths-top:
	@$(MAKE) --no-print-directory script-top SCRIPT=flow/scripts/link_lengths.tcl > /dev/null 2>&1; \
	  grep -h "^LINKS\|Error" $(call flow_logs,tpf_top)/link_lengths.log

.PHONY: picture-top
picture-top: place-top
	$(call top_picture,$(FLOW_BUILD)/tpf_top/placed.def,$(FLOW_BUILD)/tpf_top/placed.png)

$(FLOW_BUILD)/tpf_top/routed.png: $(TOP_RESULTS)/6_final.def
	$(call top_picture,$<,$@)

# FLOORPLAN PICTURES
# Macros named over the dimmed rows, without wiring, from each level's routed
# DEF. The DEFs can be taken from another build folder, with SLICE_ABSTRACT
# set to match.
FLOORPLAN_SLICE_DEF ?= $(SLICE_RESULTS)/6_final.def
FLOORPLAN_TOP_DEF   ?= $(TOP_RESULTS)/6_final.def
# $(1) DEF, $(2) LEFs, $(3) width in pixels, $(4) picture, $(5) notch label.
floorplan_picture = mkdir -p $(dir $(4)) && QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_LEFS="$(2)" \
  PICTURE_WIDTH=$(3) PICTURE_PNG=$(4) $(if $(5),PICTURE_NOTCH_LABEL=$(5)) \
  $(OPENROAD_VIEWER) -no_splash -exit $(FLOW_SCRIPTS)/floorplan_picture.tcl

.PHONY: floorplan-picture-slice floorplan-picture-top
floorplan-picture-slice: $(FLOW_BUILD)/tpf_slice/floorplan.png
floorplan-picture-top: $(FLOW_BUILD)/tpf_top/floorplan.png

$(FLOW_BUILD)/tpf_slice/floorplan.png: $(FLOORPLAN_SLICE_DEF) $(FLOW_SCRIPTS)/floorplan_picture.tcl
	$(call floorplan_picture,$<,$(SLICE_LEFS),1000,$@)

$(FLOW_BUILD)/tpf_top/floorplan.png: $(FLOORPLAN_TOP_DEF) $(FLOW_SCRIPTS)/floorplan_picture.tcl
	$(call floorplan_picture,$<,$(TOP_LEFS),2600,$@,$(if $(filter L,$(OUTLINE)),notch))

# FLOORPLAN CHECK
# The check is run once on a bad input as well, which it must reject.
CHECK_SLICE_DEF ?= $(FLOW_BUILD)/tpf_slice/global_placed.def
CHECK_TOP_DEF   ?= $(FLOW_BUILD)/tpf_top/global_placed.def
FLOORPLAN_CASE  := tests/cases/floorplan_pin_side

.PHONY: check-floorplan check-floorplan-top
check-floorplan:
	CHECK_DEF=$(CHECK_SLICE_DEF) CHECK_CONFIG=$(FLOW_DIR)/tpf_slice/config$(GRADE_SUFFIX).mk CHECK_LEFS="$(SLICE_LEFS)" \
	  $(OPENROAD_VIEWER) -no_splash -exit scripts/check_floorplan.tcl
	@mkdir -p $(FLOW_BUILD)
	@if CHECK_DEF=$(FLOORPLAN_CASE)/placed.def CHECK_CONFIG=$(FLOORPLAN_CASE)/config.mk CHECK_LEFS="$(SLICE_LEFS)" \
	  $(OPENROAD_VIEWER) -no_splash -exit scripts/check_floorplan.tcl > $(FLOW_BUILD)/floorplan_case.log 2>&1; then \
	  echo "check_floorplan accepted the bad case $(FLOORPLAN_CASE)"; exit 1; fi
	@grep "^FAIL pin edges: scan_out\[11\] is on north" $(FLOW_BUILD)/floorplan_case.log \
	  || { echo "check_floorplan failed the bad case for another reason"; tail $(FLOW_BUILD)/floorplan_case.log; exit 1; }
	@echo "check_floorplan rejected the bad case $(FLOORPLAN_CASE), as it must"

check-floorplan-top:
	CHECK_DEF=$(CHECK_TOP_DEF) CHECK_CONFIG=$(abspath $(TOP_CONFIG)) CHECK_LEFS="$(TOP_LEFS)" \
	  $(OPENROAD_VIEWER) -no_splash -exit scripts/check_floorplan.tcl
	@$(MAKE) --no-print-directory floorplan-cases-top
