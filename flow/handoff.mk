# HAND-OFF
# The views for chip integration, from the signed-off layouts of both levels.
# HANDOFF_FROM names the build folder that holds them, which make fills through
# route-slice, views-slice and route-top where it is the project's own.
#
# Each speed grade's views are a set of their own, in its build folder, from its layouts
# and its sign-off runs (tpf_top and tpf_slice, or tpf_top_1ghz and tpf_slice_1ghz).
HANDOFF_FROM      ?= $(BUILD)
HANDOFF_DIR       ?= $(BUILD)/handoff
HANDOFF_VARIANT   ?= base
HANDOFF_TOP_RUN   ?= $(TOP_LEVEL)
HANDOFF_SLICE_RUN ?= $(SLICE_LEVEL)
HANDOFF_SPEED     ?= $(if $(GRADE_SUFFIX),1 GHz,850 MHz)
HANDOFF_WORK     = $(HANDOFF_DIR)/work
HANDOFF_PNR   = timeout $(CHECK_TIMEOUT) $(PNR) $(PNR_FLAGS) -threads $(THREADS)

handoff_root     := $(abspath $(HANDOFF_FROM))
HANDOFF_TOP       = $(handoff_root)/flow/tpf_top/results/asap7/tpf_top/$(HANDOFF_VARIANT)
# The rectangular top's slice is the 850 MHz grade's.
handoff_slice_root := $(if $(filter rect,$(OUTLINE)),$(abspath $(SLICE_BUILD)),$(handoff_root))
HANDOFF_SLICE     = $(handoff_slice_root)/flow/tpf_slice/results/asap7/tpf_slice/base
HANDOFF_VIEWS     = $(handoff_slice_root)/flow/tpf_slice/abstract
HANDOFF_SIGNOFF   = $(abspath $(HANDOFF_FROM)/$(if $(GRADE_SUFFIX)$(filter rect,$(OUTLINE)),..)/signoff)

HANDOFF_CORNERS  := slow typical fast
HANDOFF_MODES    := func bist shift capture
HANDOFF_SPEFS    := SS FF
HANDOFF_LEVELS   := tpf_top tpf_slice
spef_corner       = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
signoff_run       = $(HANDOFF_SIGNOFF)/$(if $(filter tpf_top,$(1)),$(HANDOFF_TOP_RUN),$(HANDOFF_SLICE_RUN))

# Routing layers, all obstructed over the die. The supply pins are the M9 straps.
HANDOFF_OBS_LAYERS ?= M1 M2 M3 M4 M5 M6 M7 M8 M9
HANDOFF_TECH_LEF    = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef

HANDOFF_FILES := tpf_top.gds tpf_top.lef tpf_slice.lef \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).lib)) \
  $(foreach level,$(HANDOFF_LEVELS),$(level).v $(foreach spef,$(HANDOFF_SPEFS),$(level)_$(spef).spef)) \
  $(foreach mode,$(HANDOFF_MODES),tpf_top_$(mode).sdc)

.PHONY: handoff
handoff: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES)) $(HANDOFF_DIR)/MANIFEST.rst

# LAYOUT
# The top's final stream already holds the four slices, merged by the flow. The
# kit has no layout for its SRAMs, so their 18 instances stay empty cells by name.
$(HANDOFF_DIR)/tpf_top.gds: $(HANDOFF_TOP)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

TOP_CONFIG  ?= flow/tpf_top/config$(GRADE_SUFFIX).mk
TOP_OUTLINE ?= L

$(HANDOFF_DIR)/tpf_top.lef: $(HANDOFF_TOP)/6_final.def flow/scripts/handoff_lef.py
	mkdir -p $(@D)
	python3 flow/scripts/handoff_lef.py $< $@ --macro tpf_top --obstruct $(HANDOFF_OBS_LAYERS) --supply-layer M9 \
	  --outline $(TOP_OUTLINE)

$(HANDOFF_DIR)/tpf_slice.lef: $(HANDOFF_VIEWS)/tpf_slice.lef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/tpf_slice_%.lib: $(HANDOFF_VIEWS)/tpf_slice_%.lib
	mkdir -p $(@D)
	cp $< $@

# TIMING MODEL OF THE TOP
# One corner a session, with the slice's view of the same corner, from the func
# mode's constraints without their driving cells.
define handoff_model
$(HANDOFF_DIR)/tpf_top_$(1).lib: $(HANDOFF_TOP)/6_final.odb $(HANDOFF_VIEWS)/tpf_slice_$(1).lib \
  $(call signoff_run,tpf_top)/parasitics/$(call spef_corner,$(1)).spef constraints/tpf_top$(GRADE_SUFFIX)_func.sdc \
  constraints/tpf_top.sdc flow/scripts/handoff_model.tcl
	@mkdir -p $$(@D) $(HANDOFF_WORK)
	@HANDOFF_CORNER=$(1) HANDOFF_DB=$(HANDOFF_TOP)/6_final.odb HANDOFF_SDC=constraints/tpf_top$(GRADE_SUFFIX)_func.sdc \
	  HANDOFF_LIBS="$$(call corner_libs,$(call spef_corner,$(1))) $(HANDOFF_VIEWS)/tpf_slice_$(1).lib" \
	  HANDOFF_SPEF=$(call signoff_run,tpf_top)/parasitics/$(call spef_corner,$(1)).spef \
	  HANDOFF_WORK=$(HANDOFF_WORK)/model_$(1) HANDOFF_OUT=$$@ \
	  $$(HANDOFF_PNR) flow/scripts/handoff_model.tcl > $(HANDOFF_WORK)/model_$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/model_$(1).log; rm -f $$@; exit 1; }
	@grep "^HANDOFF" $(HANDOFF_WORK)/model_$(1).log
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model,$(corner))))

# CONSTRAINTS
# Each mode's SDC, read on the routed top at the slow corner and written out whole,
# so that it sources nothing and its port delays are numbers.
$(HANDOFF_DIR)/tpf_top_%.sdc: constraints/tpf_top$(GRADE_SUFFIX)_%.sdc constraints/tpf_top.sdc $(HANDOFF_TOP)/6_final.odb \
  $(HANDOFF_VIEWS)/tpf_slice_slow.lib $(call signoff_run,tpf_top)/parasitics/SS.spef flow/scripts/handoff_sdc.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	@HANDOFF_MODE=$* HANDOFF_DB=$(HANDOFF_TOP)/6_final.odb HANDOFF_SDC=$< \
	  HANDOFF_LIBS="$(call corner_libs,SS) $(HANDOFF_VIEWS)/tpf_slice_slow.lib" \
	  HANDOFF_SPEF=$(call signoff_run,tpf_top)/parasitics/SS.spef HANDOFF_OUT=$@ \
	  $(HANDOFF_PNR) flow/scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/sdc_$*.log; rm -f $@; exit 1; }
	@grep "^HANDOFF" $(HANDOFF_WORK)/sdc_$*.log

# NETLISTS AND PARASITICS
# Sign-off's netlists of the routed layouts, with the scan chains stitched, and the
# parasitics that it timed them with.
define handoff_netlist
$(HANDOFF_DIR)/$(1).v: $(call signoff_run,$(1))/layout/final.v
	mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_netlist,$(level))))

define handoff_spef
$(HANDOFF_DIR)/$(1)_$(2).spef: $(call signoff_run,$(1))/parasitics/$(2).spef
	mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach spef,$(HANDOFF_SPEFS),$(eval $(call handoff_spef,$(level),$(spef)))))

# MANIFEST
# Written on every call, since it records the commit and whether the tree is clean.
# The slice views are given as $(1) the abstract folder, $(2) the results and $(3) the
# slice's sign-off run.
handoff_slice_views = $(foreach file,tpf_slice.lef $(foreach corner,$(HANDOFF_CORNERS),tpf_slice_$(corner).lib), \
    --slice-view $(file)=$(1)/$(file)) --slice-view tpf_slice.gds=$(2)/6_final.gds \
  --slice-view tpf_slice.v=$(3)/layout/final.v \
  $(foreach spef,$(HANDOFF_SPEFS),--slice-view tpf_slice_$(spef).spef=$(3)/parasitics/$(spef).spef)

$(HANDOFF_DIR)/MANIFEST.rst: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES)) flow/scripts/handoff_manifest.py \
  $(foreach level,$(HANDOFF_LEVELS),$(call signoff_run,$(level))/report.json) FORCE
	python3 flow/scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --from $(handoff_root) \
	  --signoff $(HANDOFF_SIGNOFF) --suffix "$(GRADE_SUFFIX)" \
	  --report tpf_top=$(call signoff_run,tpf_top)/report.json \
	  --report tpf_slice=$(call signoff_run,tpf_slice)/report.json --speed "$(HANDOFF_SPEED)" \
	  --outline $(HANDOFF_TOP)/6_final.def \
	  --source tpf_top.gds=$(HANDOFF_TOP)/6_final.gds --source tpf_top.lef=$(HANDOFF_TOP)/6_final.def \
	  $(foreach file,tpf_slice.lef $(foreach corner,$(HANDOFF_CORNERS),tpf_slice_$(corner).lib), \
	    --source $(file)=$(HANDOFF_VIEWS)/$(file)) \
	  $(call handoff_slice_views,$(HANDOFF_VIEWS),$(HANDOFF_SLICE),$(call signoff_run,tpf_slice))

# INPUTS
# What the project's own build lacks is made by the flow's targets, the slice's views
# before the top's route, so that a parallel make does not route the slice twice.
# Sign-off's netlists and parasitics come only from a sign-off run.
ifeq ($(handoff_root),$(abspath $(BUILD)))
$(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.odb &: \
  | $(foreach corner,$(HANDOFF_CORNERS),$(SLICE_ABSTRACT)/tpf_slice_$(corner).lib)
	$(MAKE) --no-print-directory route-top

$(SLICE_ABSTRACT)/tpf_slice_%.lib:
	$(MAKE) --no-print-directory views-slice
endif

$(HANDOFF_SIGNOFF)/%:
	@echo "no $@: run sign-off of its level (signoff run signoff/<level>.toml)"; exit 1

# HAND-OFF CHECKS
# Each view is loaded in the tool that will read it, and each check is run once more
# on a bad input from tests/cases, which it must reject with the message named here.
HANDOFF_CHECK         = $(HANDOFF_WORK)/check
HANDOFF_ARC_PORTS    ?= obs_valid clk_core pf_valid clk_core fb_valid clk_core hsel hclk hrdata[0] hclk
HANDOFF_ARC_TOLERANCE ?= 2
HANDOFF_SRAMS        ?= fakeram7_2048x39=2,fakeram7_256x34=8,fakeram_256x64=8
HANDOFF_CELL_LEFS     = $(filter-out $(HANDOFF_TECH_LEF),$(CHECK_LEFS)) $(HANDOFF_DIR)/tpf_slice.lef
handoff_views         = $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES))

# $(1) a check's command, $(2) its log. Prints the figures and verdicts and keeps its status.
handoff_logged = mkdir -p $(dir $(2)); $(1) > $(2) 2>&1; status=$$?; \
  grep -E "^(handoff |FIGURE|PASS|FAIL|  )|Error" $(2) || tail -5 $(2); exit $$status

.PHONY: handoff-check handoff-check-manifest handoff-check-lef handoff-check-gds handoff-check-liberty \
        handoff-check-sdc handoff-check-arcs
ifeq ($(OUTLINE),rect)
HANDOFF_RELEASE_CHECKS ?= handoff-check-slice handoff-check-views
else
HANDOFF_RELEASE_CHECKS ?= handoff-check-release handoff-check-views
endif
handoff-check: handoff-check-manifest handoff-check-lef handoff-check-gds handoff-check-liberty \
  handoff-check-sdc handoff-check-arcs $(HANDOFF_RELEASE_CHECKS)

# SIGN-OFF
# Every level passed sign-off, and every source of the views is the file it read.
handoff_manifest = python3 flow/scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --from $(handoff_root) \
  --signoff $(HANDOFF_SIGNOFF) --suffix "$(GRADE_SUFFIX)" --speed "$(HANDOFF_SPEED)" \
  --outline $(HANDOFF_TOP)/6_final.def --out $(HANDOFF_CHECK)/MANIFEST.rst --strict \
  --source tpf_top.gds=$(HANDOFF_TOP)/6_final.gds --source tpf_top.lef=$(HANDOFF_TOP)/6_final.def \
  $(foreach file,tpf_slice.lef $(foreach corner,$(HANDOFF_CORNERS),tpf_slice_$(corner).lib), \
    --source $(file)=$(HANDOFF_VIEWS)/$(file))

handoff-check-manifest: $(handoff_views)
	@$(call handoff_logged,$(handoff_manifest) --report tpf_top=$(call signoff_run,tpf_top)/report.json \
	  --report tpf_slice=$(call signoff_run,tpf_slice)/report.json,$(HANDOFF_CHECK)/manifest.log)
	@$(call reject,$(handoff_manifest) --report tpf_top=tests/cases/handoff_changed_source/report.json, \
	  ^FAIL handoff manifest: changed since sign-off read them: tpf_top.gds,$(HANDOFF_CHECK)/manifest_case.log)

# LEF IN THE ROUTER
# Size, obstructions and pins against the routed DEF, and against the outline, slot and
# pin edges of the top's flow configuration. The L's bad cases put an obstruction over
# the notch and move a pin to another edge. The rectangle's move obs_valid to the east
# edge and widen the macro past its slot.
handoff_lef = CHECK_MACRO=tpf_top CHECK_SUPPLY_LAYER=M9 CHECK_TECH_LEF=$(HANDOFF_TECH_LEF) CHECK_LEF=$(1) \
  CHECK_CELL_LEFS="$(HANDOFF_CELL_LEFS)" CHECK_DEF=$(HANDOFF_TOP)/6_final.def CHECK_CONFIG=$(TOP_CONFIG) \
  $(HANDOFF_PNR) scripts/handoff_check_lef.tcl

handoff-check-lef: $(handoff_views)
	@$(call handoff_logged,$(call handoff_lef,$(HANDOFF_DIR)/tpf_top.lef),$(HANDOFF_CHECK)/lef.log)
ifeq ($(TOP_OUTLINE),rect)
	@python3 tests/cases/rect_pin_east/pin_east.py $(HANDOFF_DIR)/tpf_top.lef $(HANDOFF_CHECK)/pin_east.lef
	@$(call reject,$(call handoff_lef,$(HANDOFF_CHECK)/pin_east.lef), \
	  ^FAIL handoff lef: pin obs_valid is on the east edge in the LEF,$(HANDOFF_CHECK)/lef_pin_east_case.log)
	@sed -f tests/cases/rect_die_wide/die_wide.sed $(HANDOFF_DIR)/tpf_top.lef > $(HANDOFF_CHECK)/die_wide.lef
	@$(call reject,$(call handoff_lef,$(HANDOFF_CHECK)/die_wide.lef), \
	  ^FAIL handoff lef: die 350.048 x [0-9.]+ um is outside the slot,$(HANDOFF_CHECK)/lef_die_wide_case.log)
else
	@sed -f tests/cases/handoff_lef_notch/notch.sed $(HANDOFF_DIR)/tpf_top.lef > $(HANDOFF_CHECK)/notch.lef
	@$(call reject,$(call handoff_lef,$(HANDOFF_CHECK)/notch.lef), \
	  ^FAIL handoff lef: obstruction on M5 over the notch,$(HANDOFF_CHECK)/lef_notch_case.log)
	@sed -f tests/cases/handoff_lef_pin_edge/pin_edge.sed $(HANDOFF_DIR)/tpf_top.lef > $(HANDOFF_CHECK)/pin_edge.lef
	@$(call reject,$(call handoff_lef,$(HANDOFF_CHECK)/pin_edge.lef), \
	  ^FAIL handoff lef: pin pf_valid is on the west edge in the LEF,$(HANDOFF_CHECK)/lef_pin_case.log)
endif

# GDS AND LEF IN KLAYOUT
# The stream's top within the slot, its pins on their edges, its partitions against
# their own stream, its SRAMs, nothing in the L's notch, and the LEF's obstructions. The
# bad case is the stream with its partition cell emptied, as before the merge. The
# rectangle's further bad cases move obs_valid to the east edge and widen the die
# boundary past the slot.
handoff_gds = $(KLAYOUT) -zz -rd gds=$(1) -rd lef=$(HANDOFF_DIR)/tpf_top.lef -rd def_file=$(HANDOFF_TOP)/6_final.def \
  -rd partition_gds=$(HANDOFF_SLICE)/6_final.gds -rd top_name=tpf_top -rd partition=tpf_slice -rd partitions=4 \
  -rd srams=$(HANDOFF_SRAMS) -rd config=$(TOP_CONFIG) -rd pin_datatype=251 -rd label_datatype=2 \
  -r scripts/handoff_check_gds.py

handoff-check-gds: $(handoff_views) $(HANDOFF_SLICE)/6_final.gds
	@$(call handoff_logged,$(call handoff_gds,$(HANDOFF_DIR)/tpf_top.gds),$(HANDOFF_CHECK)/gds.log)
	@$(KLAYOUT) -zz -rd source=$(HANDOFF_DIR)/tpf_top.gds -rd target=$(HANDOFF_CHECK)/unmerged.gds \
	  -rd partition=tpf_slice -r tests/cases/handoff_gds_unmerged/unmerge.py
	@$(call reject,$(call handoff_gds,$(HANDOFF_CHECK)/unmerged.gds), \
	  ^FAIL handoff gds: tpf_slice is empty,$(HANDOFF_CHECK)/gds_case.log)
	@rm -f $(HANDOFF_CHECK)/unmerged.gds
ifeq ($(TOP_OUTLINE),rect)
	@$(KLAYOUT) -zz -rd source=$(HANDOFF_DIR)/tpf_top.gds -rd target=$(HANDOFF_CHECK)/pin_east.gds \
	  -r tests/cases/rect_pin_east/pin_east_gds.py
	@$(call reject,$(call handoff_gds,$(HANDOFF_CHECK)/pin_east.gds), \
	  ^FAIL handoff gds: pin obs_valid is on the east edge in the stream,$(HANDOFF_CHECK)/gds_pin_east_case.log)
	@$(KLAYOUT) -zz -rd source=$(HANDOFF_DIR)/tpf_top.gds -rd target=$(HANDOFF_CHECK)/die_wide.gds \
	  -r tests/cases/rect_die_wide/die_wide_gds.py
	@$(call reject,$(call handoff_gds,$(HANDOFF_CHECK)/die_wide.gds), \
	  ^FAIL handoff gds: extent 350.048 x [0-9.]+ um is outside the slot,$(HANDOFF_CHECK)/gds_die_wide_case.log)
	@rm -f $(HANDOFF_CHECK)/pin_east.gds $(HANDOFF_CHECK)/die_wide.gds
endif

# LIBERTY IN STATIC TIMING
# One model a session, its cell and pins against its level's LEF. The bad case renames
# a pin.
handoff_liberty = CHECK_TECH_LEF=$(HANDOFF_TECH_LEF) CHECK_LEFS="$(HANDOFF_DIR)/tpf_top.lef $(HANDOFF_DIR)/tpf_slice.lef" \
  CHECK_LIB=$(1) $(HANDOFF_PNR) scripts/handoff_check_liberty.tcl

handoff-check-liberty: $(handoff_views)
	@failed=0; \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS), \
	  ( $(call handoff_logged,$(call handoff_liberty,$(HANDOFF_DIR)/$(level)_$(corner).lib), \
	    $(HANDOFF_CHECK)/liberty_$(level)_$(corner).log) ) || failed=1;)) \
	exit $$failed
	@sed -f tests/cases/handoff_liberty_pin/rename.sed $(HANDOFF_DIR)/tpf_top_slow.lib > $(HANDOFF_CHECK)/renamed.lib
	@$(call reject,$(call handoff_liberty,$(HANDOFF_CHECK)/renamed.lib), \
	  ^FAIL handoff liberty: tpf_top_slow lacks pin pf_valid,$(HANDOFF_CHECK)/liberty_case.log)

# SDC IN STATIC TIMING
# Each mode's file must stand alone and time the routed top at the slow corner as the
# mode's own constraints do. The bad case sources a file.
handoff_sdc = CHECK_MODE=$(1) CHECK_SIDE=$(2) CHECK_SDC=$(3) \
  CHECK_LEFS="$(HANDOFF_TECH_LEF) $(HANDOFF_CELL_LEFS)" \
  CHECK_LIBS="$(call corner_libs,SS) $(HANDOFF_DIR)/tpf_slice_slow.lib" CHECK_NETLIST=$(HANDOFF_DIR)/tpf_top.v \
  CHECK_SPEF=$(HANDOFF_DIR)/tpf_top_SS.spef CHECK_FIGURES=$(HANDOFF_CHECK)/sdc_$(1).txt \
  $(HANDOFF_PNR) scripts/handoff_check_sdc.tcl

handoff-check-sdc: $(handoff_views)
	@failed=0; \
	$(foreach mode,$(HANDOFF_MODES), \
	  ( ( $(call handoff_logged,$(call handoff_sdc,$(mode),source,constraints/tpf_top$(GRADE_SUFFIX)_$(mode).sdc), \
	    $(HANDOFF_CHECK)/sdc_$(mode)_source.log) ) \
	  && ( $(call handoff_logged,$(call handoff_sdc,$(mode),handoff,$(HANDOFF_DIR)/tpf_top_$(mode).sdc), \
	    $(HANDOFF_CHECK)/sdc_$(mode).log) ) ) || failed=1;) \
	exit $$failed
	@sed -f tests/cases/handoff_sdc_source/source.sed $(HANDOFF_DIR)/tpf_top_func.sdc > $(HANDOFF_CHECK)/sourcing.sdc
	@$(call reject,$(call handoff_sdc,func,handoff,$(HANDOFF_CHECK)/sourcing.sdc), \
	  ^FAIL handoff sdc func: line 1 sources a file,$(HANDOFF_CHECK)/sdc_case.log)

# ARCS AGAINST FLAT TIMING
# The top's model at each corner against both routed netlists timed flat with their
# parasitics, for a port of each interface. The typical corner takes sign-off's own
# typical parasitics, which the hand-off leaves out. The bad case raises one setup arc.
handoff_spef = $(if $(filter TT,$(2)),$(call signoff_run,$(1))/parasitics/TT.spef,$(HANDOFF_DIR)/$(1)_$(2).spef)
handoff_arcs_flat = CHECK_SIDE=flat CHECK_CORNER=$(1) CHECK_WORK=$(HANDOFF_CHECK)/arcs CHECK_LEFS="$(CHECK_LEFS)" \
  CHECK_LIBS="$(call corner_libs,$(call spef_corner,$(1)))" \
  CHECK_NETLISTS="$(HANDOFF_DIR)/tpf_top.v $(HANDOFF_DIR)/tpf_slice.v" \
  CHECK_SPEFS=". $(call handoff_spef,tpf_top,$(call spef_corner,$(1))) \
    $(foreach slice,$(FLAT_SLICES),$(slice) $(call handoff_spef,tpf_slice,$(call spef_corner,$(1))))" \
  CHECK_SDC=$(HANDOFF_DIR)/tpf_top_func.sdc CHECK_PORTS="$(HANDOFF_ARC_PORTS)" \
  CHECK_FLAT=$(HANDOFF_CHECK)/arcs/flat_$(1).txt $(HANDOFF_PNR) scripts/handoff_check_arcs.tcl
handoff_arcs_model = CHECK_SIDE=model CHECK_CORNER=$(1) CHECK_WORK=$(HANDOFF_CHECK)/arcs \
  CHECK_LEFS="$(HANDOFF_TECH_LEF) $(HANDOFF_DIR)/tpf_top.lef" CHECK_LIBS=$(2) \
  CHECK_TOP_NETLIST=$(HANDOFF_DIR)/tpf_top.v CHECK_SDC=$(HANDOFF_DIR)/tpf_top_func.sdc \
  CHECK_PORTS="$(HANDOFF_ARC_PORTS)" CHECK_FLAT=$(HANDOFF_CHECK)/arcs/flat_$(1).txt \
  CHECK_TOLERANCE=$(HANDOFF_ARC_TOLERANCE) $(HANDOFF_PNR) scripts/handoff_check_arcs.tcl

handoff-check-arcs: $(handoff_views) $(call signoff_run,tpf_top)/parasitics/TT.spef \
  $(call signoff_run,tpf_slice)/parasitics/TT.spef
	@failed=0; \
	$(foreach corner,$(HANDOFF_CORNERS), \
	  ( ( $(call handoff_logged,$(call handoff_arcs_flat,$(corner)),$(HANDOFF_CHECK)/arcs_flat_$(corner).log) ) \
	  && ( $(call handoff_logged,$(call handoff_arcs_model,$(corner),$(HANDOFF_DIR)/tpf_top_$(corner).lib), \
	    $(HANDOFF_CHECK)/arcs_$(corner).log) ) ) || failed=1;) \
	exit $$failed
	@python3 tests/cases/handoff_arc_shifted/shift_arc.py $(HANDOFF_DIR)/tpf_top_slow.lib \
	  $(HANDOFF_CHECK)/shifted.lib obs_valid
	@$(call reject,$(call handoff_arcs_model,slow,$(HANDOFF_CHECK)/shifted.lib), \
	  ^FAIL handoff arcs slow: Liberty arcs differ from flat timing,$(HANDOFF_CHECK)/arcs_case.log)

# AGAINST RELEASE 1.1
# Every grade drops into release 1.1's place on the chip: its top LEF must be release
# 1.1's, whose SHA-1 runs/release_1v1_top_lef.sha1 records from a build of that release.
# The bad case is the grade's LEF with the notch obstructed.
HANDOFF_1V1_SHA1 ?= runs/release_1v1_top_lef.sha1
HANDOFF_RELEASE   = $(HANDOFF_CHECK)/release

handoff_release = python3 scripts/handoff_compare.py lef-sha1 $(1) $(HANDOFF_1V1_SHA1)

.PHONY: handoff-check-release
handoff-check-release: $(HANDOFF_DIR)/tpf_top.lef
	@$(call handoff_logged,$(call handoff_release,$(HANDOFF_DIR)/tpf_top.lef),$(HANDOFF_RELEASE)/lef.log)
	@sed -f tests/cases/handoff_lef_notch/notch.sed $(HANDOFF_DIR)/tpf_top.lef > $(HANDOFF_RELEASE)/notch.lef
	@$(call reject,$(call handoff_release,$(HANDOFF_RELEASE)/notch.lef), \
	  ^FAIL handoff release: LEF differs from the recorded SHA-1,$(HANDOFF_RELEASE)/lef_case.log)

# AGAINST THE RECORDED VIEWS
# Every grade's views must be release 1.8's, whose SHA-1 runs/release_1v8_views_850.sha1,
# runs/release_1v8_views_1ghz.sha1 and runs/release_1v8_views_rect.sha1 record from one
# build of that release. Every build writes its own dates into the GDS and the SPEF, so
# those are zeroed or left out before hashing. The bad cases are the views with one delay
# of the slow slice Liberty changed, and a record that cannot be read.
HANDOFF_VIEWS_SHA1   ?= runs/release_1v8_views_$(if $(filter rect,$(OUTLINE)),rect,$(GRADE)).sha1
HANDOFF_VIEWS_CHECK = $(HANDOFF_CHECK)/views
HANDOFF_CHANGED     = $(HANDOFF_VIEWS_CHECK)/changed

handoff_views_sha1 = python3 scripts/view_sha1.py --check $(2) $(1)

.PHONY: handoff-check-views views-sha1-record
# The folder is read as it stands and no view is remade, so that a view missing from it
# fails by name.
handoff-check-views:
	@$(call handoff_logged,$(call handoff_views_sha1,$(HANDOFF_DIR),$(HANDOFF_VIEWS_SHA1)),$(HANDOFF_VIEWS_CHECK)/views.log)
	@rm -rf $(HANDOFF_CHANGED) && mkdir -p $(HANDOFF_CHANGED)
	@ln -s $(abspath $(filter-out %/tpf_slice_slow.lib,$(handoff_views))) $(HANDOFF_CHANGED)/
	@sed -f tests/cases/handoff_views_changed/number.sed $(HANDOFF_DIR)/tpf_slice_slow.lib \
	  > $(HANDOFF_CHANGED)/tpf_slice_slow.lib
	@$(call reject,$(call handoff_views_sha1,$(HANDOFF_CHANGED),$(HANDOFF_VIEWS_SHA1)), \
	  ^FAIL handoff views: tpf_slice_slow.lib differs,$(HANDOFF_VIEWS_CHECK)/changed_case.log)
	@$(call reject,$(call handoff_views_sha1,$(HANDOFF_DIR),tests/cases/handoff_views_record/unread.sha1), \
	  ^FAIL handoff views: .* line 3 is not,$(HANDOFF_VIEWS_CHECK)/record_case.log)
	@rm -rf $(HANDOFF_CHANGED)

# The three records at once, from the build folder of a make signoff of the release
# (VIEWS_BUILD), described by VIEWS_SOURCE.
VIEWS_SOURCE ?= a build by make signoff

views-sha1-record:
	@test -d "$(VIEWS_BUILD)" || { echo "views-sha1-record: VIEWS_BUILD names no build folder"; exit 1; }
	python3 scripts/view_sha1.py $(VIEWS_BUILD)/handoff $(HANDOFF_FILES) \
	  --record runs/release_1v8_views_850.sha1 --source "handoff/ of $(VIEWS_SOURCE)"
	python3 scripts/view_sha1.py $(VIEWS_BUILD)/1ghz/handoff $(HANDOFF_FILES) \
	  --record runs/release_1v8_views_1ghz.sha1 --source "1ghz/handoff/ of $(VIEWS_SOURCE)"
	python3 scripts/view_sha1.py $(VIEWS_BUILD)/rect/handoff $(HANDOFF_FILES) \
	  --record runs/release_1v8_views_rect.sha1 --source "rect/handoff/ of $(VIEWS_SOURCE)"

# SLICE OF THE RECTANGLE
# The rectangular top is built on the 850 MHz grade's slice, so every slice view its
# manifest lists must have the SHA-1 of that grade's own view: its hand-off copy, or
# the slice GDS that its top merged. The bad case is the rectangle's manifest written
# again with the 1 GHz slice's views.
HANDOFF_SLICE_GRADE     ?= build
HANDOFF_SLICE_OTHER     ?= build/1ghz/flow/tpf_slice
HANDOFF_SLICE_OTHER_RUN ?= $(HANDOFF_SIGNOFF)/tpf_slice_1ghz
HANDOFF_SLICE_MANIFEST  ?= $(HANDOFF_DIR)/MANIFEST.rst
HANDOFF_SLICE_CHECK      = $(HANDOFF_CHECK)/slice
handoff_other           := $(abspath $(HANDOFF_SLICE_OTHER))

handoff_slice_check = python3 flow/scripts/handoff_manifest.py check-slice $(1) --grade "850 MHz" \
  $(foreach file,tpf_slice.lef $(foreach corner,$(HANDOFF_CORNERS),tpf_slice_$(corner).lib) tpf_slice.v \
    $(foreach spef,$(HANDOFF_SPEFS),tpf_slice_$(spef).spef),--against $(file)=$(HANDOFF_SLICE_GRADE)/handoff/$(file)) \
  --against tpf_slice.gds=$(HANDOFF_SLICE_GRADE)/flow/tpf_slice/results/asap7/tpf_slice/base/6_final.gds

.PHONY: handoff-check-slice
# The manifest is read as make handoff last wrote it.
handoff-check-slice:
	@$(call handoff_logged,$(call handoff_slice_check,$(HANDOFF_SLICE_MANIFEST)),$(HANDOFF_SLICE_CHECK)/slice.log)
	@python3 flow/scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --from $(handoff_root) \
	  --outline $(HANDOFF_TOP)/6_final.def --out $(HANDOFF_SLICE_CHECK)/MANIFEST_1ghz.rst \
	  $(call handoff_slice_views,$(handoff_other)/abstract,$(handoff_other)/results/asap7/tpf_slice/base,$(HANDOFF_SLICE_OTHER_RUN)) \
	  > $(HANDOFF_SLICE_CHECK)/manifest_1ghz.log 2>&1 || { tail -5 $(HANDOFF_SLICE_CHECK)/manifest_1ghz.log; exit 1; }
	@$(call reject,$(call handoff_slice_check,$(HANDOFF_SLICE_CHECK)/MANIFEST_1ghz.rst), \
	  ^FAIL handoff slice: tpf_slice.lef differs,$(HANDOFF_SLICE_CHECK)/slice_1ghz_case.log)
