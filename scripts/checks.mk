# PROJECT CHECKS
# Each check is also run on a bad input from tests/cases, which it must reject with the
# message named in its rule, so that a check that has stopped judging is seen at once.
CHECKS_DIR    := $(BUILD)/checks
CHECK_TIMEOUT ?= 1800

# The top's outline and its flow configuration, unless the caller names them.
TOP_CONFIG  ?= flow/tpf_top/config$(GRADE_SUFFIX).mk
TOP_OUTLINE ?= L
CHECK_PNR      = timeout $(CHECK_TIMEOUT) $(PNR) $(PNR_FLAGS) -threads $(THREADS)

ASAP7_DIR   = $(FLOW_HOME)/platforms/asap7
CELL_MODELS = $(ASAP7_DIR)/verilog/stdcell
CHECK_LEFS  = $(addprefix $(ASAP7_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
                asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
                fakeram7_256x34.lef fakeram_256x64.lef fakeram7_2048x39.lef)
SRAM_LIBS   = $(addprefix $(ASAP7_DIR)/lib/NLDM/,fakeram7_256x34.lib fakeram_256x64.lib fakeram7_2048x39.lib)
RC_SCRIPT   = $(ASAP7_DIR)/setRC.tcl
results_of  = $(if $(filter tpf_slice,$(1)),$(SLICE_BUILD),$(BUILD))/flow/$(1)/results/asap7/$(1)/base

# Cell libraries of every threshold voltage at a corner (SS or FF), with the SRAMs.
corner_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_, \
                AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
                SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) $(SRAM_LIBS)
corner_name = $(if $(filter slow,$(1)),SS,FF)

# $(1) a check's command, $(2) its log. Prints the figures and verdicts and keeps its status.
logged = mkdir -p $(dir $(2)); $(1) > $(2) 2>&1; status=$$?; \
  grep -E "^(FIGURE|PASS|FAIL|sram|slvt|channels|utilization|flat_timing)|Error" $(2) || tail -5 $(2); \
  exit $$status

# $(1) the command on a bad input, $(2) the line it must print, $(3) its log.
reject = mkdir -p $(dir $(3)); \
  if $(1) > $(3) 2>&1; then echo "the check passed its bad case, log $(3)"; exit 1; fi; \
  grep -E "$(strip $(2))" $(3) || { echo "the check failed its bad case for another reason:"; tail -15 $(3); exit 1; }; \
  echo "bad case rejected, as it must be"

.PHONY: checks-slice checks-top scan-shift-slice scan-shift-top xcheck flat-timing-slice flat-timing \
        targets-slice targets-top feed-points-top drop-report-top bist-netlist port-transcripts \
        port-transcripts-record
checks-slice: scan-shift-slice xcheck flat-timing-slice targets-slice
checks-top: scan-shift-top flat-timing targets-top feed-points-top drop-report-top bist-netlist

# SCAN SHIFT
# A netlist is written from the level's database unless one is given, such as the final
# one (SCAN_SLICE_NETLIST=build/signoff/tpf_slice/layout/final.v).
SCAN_SLICE_DB      ?= $(call results_of,tpf_slice)/3_place.odb
SCAN_SLICE_NETLIST ?=
SCAN_SLICE_CHAINS  ?= $(SLICE_BUILD)/flow/tpf_slice/scan_chains.txt
SCAN_TOP_DB        ?= $(call results_of,tpf_top)/3_place.odb
SCAN_TOP_NETLIST   ?=
SCAN_TOP_CHAINS    ?= $(BUILD)/flow/tpf_top/reports/asap7/tpf_top/base/scan_chains.txt
SCAN_TOP_SLICES    ?= u_slice0:12 u_slice1:24 u_slice2:36 u_slice3:48
SCAN_SRAM_MODELS    = tb/sram/fakeram7_256x34.v tb/sram/fakeram_256x64.v tb/sram/fakeram7_2048x39.v
SCAN_CASE          := tests/cases/scan_swapped_flops

scan_shift = python3 scripts/scan_shift.py --models $(CELL_MODELS) $(addprefix --model ,$(SCAN_SRAM_MODELS)) \
  --sim "$(SIM) $(SIM_FLAGS)" --timeout $(CHECK_TIMEOUT)
scan_netlist = $(or $(SCAN_$(1)_NETLIST),$(CHECKS_DIR)/scan/$(2).v)
write_scan_netlist = mkdir -p $(CHECKS_DIR)/scan; \
  $(if $(SCAN_$(1)_NETLIST),true,SCAN_DB=$(SCAN_$(1)_DB) SCAN_NETLIST=$(CHECKS_DIR)/scan/$(2).v \
    $(CHECK_PNR) scripts/scan_shift.tcl > $(CHECKS_DIR)/scan/$(2)_netlist.log 2>&1 \
    || { tail $(CHECKS_DIR)/scan/$(2)_netlist.log; exit 1; })

scan-shift-slice:
	@$(call write_scan_netlist,SLICE,tpf_slice)
	$(scan_shift) --netlist $(call scan_netlist,SLICE,tpf_slice) --top tpf_slice \
	  --chains $(SCAN_SLICE_CHAINS) --clock clk_core --chain-count 12 --work $(CHECKS_DIR)/scan/tpf_slice
	@python3 $(SCAN_CASE)/swap_flops.py $(call scan_netlist,SLICE,tpf_slice) $(SCAN_SLICE_CHAINS) \
	  $(CHECKS_DIR)/scan/swapped.v
	@$(call reject,$(scan_shift) --netlist $(CHECKS_DIR)/scan/swapped.v --top tpf_slice \
	  --chains $(SCAN_SLICE_CHAINS) --clock clk_core --chain-count 12 --work $(CHECKS_DIR)/scan/case, \
	  ^FAIL scan_shift: chains 5 do not shift,$(CHECKS_DIR)/scan/case.log)

# The slices' chains are found on their own netlist, behind the top's scan ports 12 to 59.
scan-shift-top:
	@$(call write_scan_netlist,TOP,tpf_top)
	@$(call write_scan_netlist,SLICE,tpf_slice)
	$(scan_shift) --netlist $(call scan_netlist,TOP,tpf_top) --netlist $(call scan_netlist,SLICE,tpf_slice) \
	  --top tpf_top --chains $(SCAN_TOP_CHAINS) \
	  $(foreach slice,$(SCAN_TOP_SLICES),--chains $(SCAN_SLICE_CHAINS):$(slice)) \
	  --clock clk_core --clock hclk --chain-count 60 --work $(CHECKS_DIR)/scan/tpf_top

# BIST ON THE ASSEMBLED NETLIST
# The bench's BIST and planted-fault runs, with their plusargs from the run list, on the
# top's routed netlist with the slice's in all four instances. The bad case ties one
# slice's record way 1 fail flag high in a copy of the top's netlist.
BIST_TOP_NETLIST   ?= build/signoff/$(TOP_LEVEL)/layout/final.v
BIST_SLICE_NETLIST ?= build/signoff/$(SLICE_LEVEL)/layout/final.v
BIST_RUNS          ?= bist bist_fault
BIST_DIR           := $(CHECKS_DIR)/bist_netlist
BIST_CASE          := tests/cases/bist_netlist_tied_fail

BIST_DESIGN        ?= designs/tpf_top$(GRADE_SUFFIX).json

bist_netlist = python3 scripts/bist_netlist.py --design $(BIST_DESIGN) --models $(CELL_MODELS) \
  $(addprefix --model ,$(SCAN_SRAM_MODELS)) --sim "$(SIM) $(SIM_FLAGS)" --timeout $(CHECK_TIMEOUT) \
  --slice-netlist $(BIST_SLICE_NETLIST)

bist-netlist:
	$(bist_netlist) --top-netlist $(BIST_TOP_NETLIST) $(addprefix --run ,$(BIST_RUNS)) --work $(BIST_DIR)/final
	@mkdir -p $(BIST_DIR)
	@python3 $(BIST_CASE)/tie_fail.py $(BIST_TOP_NETLIST) $(BIST_DIR)/tied_top.v
	@$(call reject,$(bist_netlist) --top-netlist $(BIST_DIR)/tied_top.v --run bist --work $(BIST_DIR)/case, \
	  ERROR cycle [0-9]+ .*read of 020 gave 00002000,$(BIST_DIR)/case.log)

# FOUR-STATE RESET CHECK
# The stimulus starts training with a write of CTRL, at the grade's own clock periods. The
# second bad case ignores that write, so no prefetch comes. The third gives the replay
# slots' gated registers a reset behind a gate that stays closed in reset, and the fourth
# leaves the BIST cycle count without a reset, so BIST_CYCLES reads unknown.
design_period = $(shell python3 -c 'import json, sys; print(next(clock["period_ns"] for clock in \
  json.load(open(sys.argv[1]))["clocks"] if clock["port"] == sys.argv[2]))' designs/tpf_top$(GRADE_SUFFIX).json $(1))
XCHECK_PLUSARGS = +period_ns=$(call design_period,clk_core) +hclk_period_ns=$(call design_period,hclk)
xcheck_sources = $(1) tb/sram/fakeram7_2048x39.v tb/sram/fakeram7_256x34.v tb/sram/fakeram_256x64.v \
  $(wildcard $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_*.v) $(2)
XCHECK_SOURCES = $(call xcheck_sources,$(call design_files,tpf_top),scripts/xcheck_tb.sv)
XCHECK_CASE := tests/cases/xcheck_hresp_reset
XCHECK_TRAINING_CASE := tests/cases/xcheck_no_training
XCHECK_GATE_CASE := tests/cases/xcheck_gate_closed_in_reset
XCHECK_READ_CASE := tests/cases/xcheck_bist_cycles_reset
xcheck_run = SIM="$(SIM) $(SIM_FLAGS)" XCHECK_PLUSARGS="$(XCHECK_PLUSARGS)" XCHECK_TIMEOUT=$(CHECK_TIMEOUT) \
  scripts/xcheck.sh

xcheck:
	$(xcheck_run) $(CHECKS_DIR)/xcheck/rtl -- $(XCHECK_SOURCES)
	@$(call reject,$(xcheck_run) $(CHECKS_DIR)/xcheck/case \
	  $(XCHECK_CASE)/tpf_ahb_regs.patch -- $(XCHECK_SOURCES), \
	  ^XCHECK .* hresp x,$(CHECKS_DIR)/xcheck/case.log)
	@$(call reject,$(xcheck_run) $(CHECKS_DIR)/xcheck/training_case \
	  $(XCHECK_TRAINING_CASE)/tpf_ahb_regs.patch -- $(XCHECK_SOURCES), \
	  ^XCHECK no prefetch came,$(CHECKS_DIR)/xcheck/training_case.log)
	@$(call reject,$(xcheck_run) $(CHECKS_DIR)/xcheck/gate_case \
	  $(XCHECK_GATE_CASE)/tpf_replay.patch -- $(XCHECK_SOURCES), \
	  ^XCHECK after initialization: gated register u_slice[0-3].u_replay.g_slot\[[0-9]+\]\.page_q is unknown, \
	  $(CHECKS_DIR)/xcheck/gate_case.log)
	@$(call reject,$(xcheck_run) $(CHECKS_DIR)/xcheck/read_case \
	  $(XCHECK_READ_CASE)/tpf_bist_top.patch -- $(XCHECK_SOURCES), \
	  ^XCHECK after initialization: read of BIST_CYCLES \(01c\) gave hrdata [0-9a-fA-F]*[xX],$(CHECKS_DIR)/xcheck/read_case.log)

# PORT TRANSCRIPTS
# Every bench run on the reference release's RTL, a git revision, and on rtl/, each port of
# the top recorded at every edge of its clock and each port of every slice instance at every
# clk_core edge; the transcripts must agree at every edge. The first bad case holds the
# prefetch data register while no beat loads, which the bench's own checks do not see. The
# second keeps a walker's clock gate shut while its depth is not 1, which holds fine_depth at
# the slices while fine_valid is low and shows at no port of the top. The third leaves the
# trained counter without a reset, which the bench sees only from an unknown start. The
# fourth adds an output to the slice.
# Release 1.6 changes the comparison in three ways. The slice ports that it added
# (PORT_ADDED) are left out, and the fourth case must still fail. pf_valid must be 0 at
# every edge with rst_core_n low, where release 1.2 kept it until its registered reset
# (PORT_LOW_IN_RESET), and the reference runs without the bench's own check of it
# (+pf_reset_unchecked). The fifth case takes that gate away again. A transcript that a mend
# alters is named in PORT_CHANGED and must differ from the reference, which the sixth case
# checks. A run that a mend alters as a whole is compared with the record alone
# (PORT_UNREFERENCED): in ahb a running walk keeps its budget, in ring_wrap a slice decides
# a forced close while its close buffer holds an eviction's close that leaves, in ring_wrap
# and collisions pages are closed by force from 2,048 behind the count, which the bench's
# model and stimulus follow, and in release, and in resets at the
# 1 GHz grade, the slave sees the core reset an hclk edge later, which moves the bench's
# own stimulus. The AHB-Lite slave takes a core's answer at the first hclk edge after rst_core_n
# falls, so in resets an access that release 1.2 ended with ERROR ends OKAY with its data.
# Every transcript is also compared with release 1.8's record of the grade (PORT_AGAINST,
# empty to leave it out).
PORT_REFERENCE    ?= 0d1a8d7
PORT_ADDED        ?= tpf_slice.close_forced tpf_slice.close_forced_ready
PORT_LOW_IN_RESET ?= pf_valid:rst_core_n
PORT_CHANGED      ?= $(if $(filter 1ghz,$(GRADE)),,resets:tpf_top/hclk)
PORT_UNREFERENCED ?= ahb ring_wrap collisions release $(if $(filter 1ghz,$(GRADE)),resets)
PORT_JOBS       ?= 6
PORT_AGAINST    ?= runs/release_1v8_transcripts_$(GRADE).sha1
PORT_DIR        := $(CHECKS_DIR)/port_transcripts
PORT_RECORD     ?= $(PORT_DIR)/transcripts.sha1
PORT_CASE       := tests/cases/port_transcript_data_held
PORT_DEPTH_CASE := tests/cases/port_transcript_depth_held
PORT_RESET_CASE := tests/cases/port_transcript_counter_unreset
PORT_PORT_CASE  := tests/cases/port_transcript_slice_port
PORT_VALID_CASE := tests/cases/port_transcript_valid_in_reset

port_transcripts_new = python3 scripts/port_transcripts.py --design designs/tpf_top$(GRADE_SUFFIX).json \
  --models $(CELL_MODELS) $(addprefix --model ,$(SCAN_SRAM_MODELS)) \
  --sim "$(SIM) $(SIM_FLAGS) $(SIM_JOB_FLAGS)" -j $(PORT_JOBS) --timeout $(CHECK_TIMEOUT)
port_transcripts = $(port_transcripts_new) --reference $(PORT_REFERENCE) $(addprefix --added-port ,$(PORT_ADDED)) \
  $(addprefix --low-in-reset ,$(PORT_LOW_IN_RESET)) $(addprefix --changed ,$(PORT_CHANGED)) \
  $(addprefix --unreferenced ,$(PORT_UNREFERENCED)) --reference-plusarg +pf_reset_unchecked

port-transcripts:
	$(port_transcripts) $(if $(PORT_AGAINST),--against $(PORT_AGAINST)) --work $(PORT_DIR)/rtl
	@$(call reject,$(port_transcripts) --patch $(PORT_CASE)/tpf_issue.patch --work $(PORT_DIR)/case, \
	  ^FAIL port_transcripts workload: clk_core edge [0-9]+ .*: pf_line reference,$(PORT_DIR)/case.log)
	@$(call reject,$(port_transcripts) --patch $(PORT_DEPTH_CASE)/tpf_history.patch --work $(PORT_DIR)/depth_case, \
	  ^FAIL port_transcripts workload: clk_core edge [0-9]+ .*: u_slice[0-3]\.fine_depth reference, \
	  $(PORT_DIR)/depth_case.log)
	@$(call reject,$(port_transcripts) --patch $(PORT_RESET_CASE)/tpf_core_regs.patch --run workload \
	  --work $(PORT_DIR)/reset_case, \
	  ^FAIL port_transcripts workload: new: the bench failed with [0-9]+ errors,$(PORT_DIR)/reset_case.log)
	@$(call reject,$(port_transcripts) --patch $(PORT_PORT_CASE)/tpf_slice.patch --work $(PORT_DIR)/port_case, \
	  ^FAIL port_transcripts: the ports of tpf_slice changed,$(PORT_DIR)/port_case.log)
	@$(call reject,$(port_transcripts) --patch $(PORT_VALID_CASE)/tpf_issue.patch --run workload \
	  --work $(PORT_DIR)/valid_case, \
	  ^FAIL port_transcripts workload: clk_core edge [0-9]+ .*: pf_valid reference 0 new [1x],$(PORT_DIR)/valid_case.log)
	@$(call reject,$(port_transcripts) --run workload --changed workload:tpf_top/clk_core --work $(PORT_DIR)/changed_case, \
	  ^FAIL port_transcripts workload: tpf_top/clk_core is named as changed but equals the reference, \
	  $(PORT_DIR)/changed_case.log)

# The new RTL's transcripts of every run, as a record for later releases to compare with
# (PORT_AGAINST). The bad case compares the held fine_depth with the record.
port-transcripts-record:
	$(port_transcripts_new) --record $(PORT_RECORD) --work $(PORT_DIR)/record
	@$(call reject,$(port_transcripts_new) --patch $(PORT_DEPTH_CASE)/tpf_history.patch --against $(PORT_RECORD) \
	  --run workload --work $(PORT_DIR)/record_case, \
	  ^FAIL port_transcripts workload: u_slice[0-3]/clk_core differs from the record,$(PORT_DIR)/record_case.log)

# FLAT TIMING
# Every mode at both corners, one session each, from the netlists and SPEF files that
# sign-off wrote for each level. @CORNER@ stands for its corner (SS or FF). The slice
# alone can be timed before routing, from its placed DEF with estimated parasitics.
FLAT_MODES         ?= func bist shift capture
FLAT_CORNERS       ?= slow fast
FLAT_SLICES        ?= u_slice0 u_slice1 u_slice2 u_slice3
FLAT_TOP_NETLIST   ?= build/signoff/$(TOP_LEVEL)/layout/final.v
FLAT_SLICE_NETLIST ?= build/signoff/$(SLICE_LEVEL)/layout/final.v
FLAT_TOP_SPEF      ?= build/signoff/$(TOP_LEVEL)/parasitics/@CORNER@.spef
FLAT_SLICE_SPEF    ?= build/signoff/$(SLICE_LEVEL)/parasitics/@CORNER@.spef
FLAT_SLICE_DEF     ?= $(SLICE_BUILD)/flow/tpf_slice/placed.def
SETUP_CASE         := tests/cases/slice_setup_uncertainty
SCAN_EN_CASE       := tests/cases/scan_en_held

# The place and route tool's timer read 17 ps less setup slack than sign-off's on one
# path of the routed slice (hold agreed). FLAT_TIMER="timeout 1800 openroad -exit -no_init"
# gives sign-off's figures, about 30 times slower.
FLAT_TIMER ?= $(CHECK_PNR)

# Both grades bound scan_en's insertion delay, from its port to the latest SE pin.
FLAT_SCAN_EN_MAX_PS ?= 1000
# Its bad case loads the net behind scan_en's input buffer with 2 pF.
SCAN_EN_TREE_CASE   := tests/cases/scan_en_tree_loaded

# $(1) mode, $(2) corner, $(3) SDC, $(4) the level's inputs as variables
flat_run = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(3) FLAT_LEFS="$(CHECK_LEFS)" \
  $(if $(FLAT_SCAN_EN_MAX_PS),FLAT_SCAN_EN_MAX_PS=$(FLAT_SCAN_EN_MAX_PS)) \
  FLAT_LIBS="$(call corner_libs,$(call corner_name,$(2)))" $(4) $(FLAT_TIMER) scripts/flat_timing.tcl

flat_top_inputs = FLAT_TOP=tpf_top FLAT_NETLISTS="$(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST)" \
  FLAT_SPEFS=". $(subst @CORNER@,$(call corner_name,$(1)),$(FLAT_TOP_SPEF)) \
  $(foreach slice,$(FLAT_SLICES),$(slice) $(subst @CORNER@,$(call corner_name,$(1)),$(FLAT_SLICE_SPEF)))"
flat_slice_inputs = FLAT_DEF=$(FLAT_SLICE_DEF) FLAT_ESTIMATE=$(RC_SCRIPT) FLAT_IDEAL_CLOCKS=1

flat-timing:
	@failed=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	  ( $(call logged,$(call flat_run,$(mode),$(corner),constraints/tpf_top$(GRADE_SUFFIX)_$(mode).sdc, \
	    $(call flat_top_inputs,$(corner))),$(CHECKS_DIR)/flat/top_$(mode)_$(corner).log) ) || failed=1;)) \
	exit $$failed

flat-timing-slice:
	@failed=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	  ( $(call logged,$(call flat_run,$(mode),$(corner),constraints/tpf_slice$(GRADE_SUFFIX)_$(mode).sdc, \
	    $(flat_slice_inputs)),$(CHECKS_DIR)/flat/slice_$(mode)_$(corner).log) ) || failed=1;)) \
	exit $$failed
	@$(call reject,$(call flat_run,func,slow,$(SETUP_CASE)/tpf_slice_func.sdc,$(flat_slice_inputs)), \
	  ^FAIL flat_timing func slow: setup -,$(CHECKS_DIR)/flat/case.log)
	@$(call reject,$(call flat_run,shift,fast,$(SCAN_EN_CASE)/tpf_slice_shift.sdc,$(flat_slice_inputs)), \
	  ^FAIL flat_timing shift fast: scan_en reaches no timing check,$(CHECKS_DIR)/flat/scan_en_case.log)
	@$(if $(FLAT_SCAN_EN_MAX_PS),$(call reject,$(call flat_run,shift,slow,$(SCAN_EN_TREE_CASE)/tpf_slice$(GRADE_SUFFIX)_shift.sdc, \
	  $(flat_slice_inputs)), \
	  ^FAIL flat_timing shift slow: scan_en insertion delay,$(CHECKS_DIR)/flat/scan_en_tree_case.log))

# TARGETS
# The starting utilization is read from the floorplan step's database, the rest from the
# placed database, or from a later one given as TARGET_*_DB with its SPEF.
TARGET_SLICE_START ?= $(call results_of,tpf_slice)/2_1_floorplan.odb
TARGET_SLICE_DB    ?= $(call results_of,tpf_slice)/3_place.odb
TARGET_TOP_DB      ?= $(call results_of,tpf_top)/3_place.odb
TARGET_TOP_DEF     ?= $(BUILD)/flow/tpf_top/global_placed.def
TARGET_SLICE_LEF   ?= $(SLICE_BUILD)/flow/tpf_slice/abstract/tpf_slice.lef
TARGET_SLICE_LIB   ?= $(SLICE_BUILD)/flow/tpf_slice/abstract/tpf_slice_slow.lib

# Without a SPEF the clocks are ideal and parasitics are estimated from the placement.
target_timing = TARGET_LIBS="$(call corner_libs,SS) $(2)" TARGET_SDC=$(1) TARGET_SRAMS="fakeram*" \
  $(if $(3),TARGET_SPEF=$(3),TARGET_ESTIMATE=$(RC_SCRIPT) TARGET_IDEAL_CLOCKS=1)
TARGET_SLICE_SPEF ?=
TARGET_TOP_SPEF   ?=

targets-slice:
	@$(call logged,TARGET_LEVEL=tpf_slice TARGET_CHECKS=utilization TARGET_DB=$(TARGET_SLICE_START) \
	  $(CHECK_PNR) scripts/targets.tcl,$(CHECKS_DIR)/targets/slice_start.log)
	@$(call logged,TARGET_LEVEL=tpf_slice TARGET_CHECKS="slvt sram_slack" TARGET_DB=$(TARGET_SLICE_DB) \
	  $(call target_timing,constraints/tpf_slice$(GRADE_SUFFIX)_func.sdc,,$(TARGET_SLICE_SPEF)) \
	  $(CHECK_PNR) scripts/targets.tcl,$(CHECKS_DIR)/targets/slice.log)
	@$(call reject,TARGET_LEVEL=tpf_slice TARGET_CHECKS=sram_slack TARGET_DB=$(TARGET_SLICE_DB) \
	  $(call target_timing,$(SETUP_CASE)/tpf_slice_func.sdc,,) $(CHECK_PNR) scripts/targets.tcl, \
	  ^FAIL SRAM path slack,$(CHECKS_DIR)/targets/sram_case.log)

# The bad case (20 um between slices 0 and 1) runs whether the top passes or not, so the
# channel check is seen to reject it while the top is still open.
targets-top:
	@failed=0; \
	( $(call logged,TARGET_LEVEL=tpf_top TARGET_CHECKS=channels TARGET_PARTITION=tpf_slice \
	  TARGET_LEFS="$(CHECK_LEFS) $(TARGET_SLICE_LEF)" TARGET_DEF=$(TARGET_TOP_DEF) \
	  $(CHECK_PNR) scripts/targets.tcl,$(CHECKS_DIR)/targets/top_channels.log) ) || failed=1; \
	( $(call logged,TARGET_LEVEL=tpf_top TARGET_CHECKS="slvt sram_slack" TARGET_DB=$(TARGET_TOP_DB) \
	  $(call target_timing,constraints/tpf_top$(GRADE_SUFFIX)_func.sdc,$(TARGET_SLICE_LIB),$(TARGET_TOP_SPEF)) \
	  $(CHECK_PNR) scripts/targets.tcl,$(CHECKS_DIR)/targets/top.log) ) || failed=1; \
	( $(call reject,TARGET_LEVEL=tpf_top TARGET_CHECKS=channels TARGET_PARTITION=tpf_slice \
	  TARGET_LEFS="$(CHECK_LEFS) tests/cases/channel_wide/tpf_slice.lef" \
	  TARGET_DEF=tests/cases/channel_wide/global_placed.def $(CHECK_PNR) scripts/targets.tcl, \
	  ^FAIL channel width,$(CHECKS_DIR)/targets/channel_case.log) ) || failed=1; \
	exit $$failed

# FLOORPLAN OF THE RECTANGLE
# The floorplan check of the top (make check-floorplan-top) must reject two copies of the
# rectangle's globally placed DEF: one with obs_valid on the east edge, and one with the
# die 350.048 um wide, past its slot. The L has no such cases.
FLOORPLAN_CASES_DIR = $(CHECKS_DIR)/floorplan
floorplan_top = CHECK_DEF=$(1) CHECK_CONFIG=$(TOP_CONFIG) CHECK_LEFS="$(TOP_LEFS)" \
  $(OPENROAD_VIEWER) -no_splash -exit scripts/check_floorplan.tcl

.PHONY: floorplan-cases-top
floorplan-cases-top:
ifeq ($(TOP_OUTLINE),rect)
	@mkdir -p $(FLOORPLAN_CASES_DIR)
	@python3 tests/cases/rect_pin_east/pin_east.py $(CHECK_TOP_DEF) $(FLOORPLAN_CASES_DIR)/pin_east.def
	@$(call reject,$(call floorplan_top,$(FLOORPLAN_CASES_DIR)/pin_east.def), \
	  ^FAIL pin edges: obs_valid is on east,$(FLOORPLAN_CASES_DIR)/pin_east_case.log)
	@sed -f tests/cases/rect_die_wide/die_wide.sed $(CHECK_TOP_DEF) > $(FLOORPLAN_CASES_DIR)/die_wide.def
	@$(call reject,$(call floorplan_top,$(FLOORPLAN_CASES_DIR)/die_wide.def), \
	  ^FAIL outline: die 350.048 x [0-9.]+ um is outside the slot,$(FLOORPLAN_CASES_DIR)/die_wide_case.log)
	@rm -f $(FLOORPLAN_CASES_DIR)/pin_east.def $(FLOORPLAN_CASES_DIR)/die_wide.def
endif

# FEED POINTS
# The drop analysis's sources in the top's sign-off configuration must be the plan's
# points on the routed DEF's M9 straps, from as many bumps as the outline's FEED_BUMPS
# gives. The bad case moves one VDD point to a strap that is not the nearest.
comma   := ,
FEED_DEF ?= $(call results_of,tpf_top)/6_final.def
FEED_CONFIG ?= $(if $(filter rect,$(TOP_OUTLINE)),signoff/tpf_top_rect.bumps.toml,signoff/tpf_top.bumps.toml)
FEED_CASE   ?= tests/cases/feed_points_moved$(if $(filter rect,$(TOP_OUTLINE)),_rect)
feed_points = python3 scripts/feed_points.py $(FEED_DEF) --flow-config $(TOP_CONFIG) --config $(1)

feed-points-top:
	@$(call logged,$(call feed_points,$(FEED_CONFIG)),$(CHECKS_DIR)/feed_points/top.log)
	@$(call reject,$(call feed_points,$(FEED_CASE)/sources.toml), \
	  ^FAIL feed points: feed points differ,$(CHECKS_DIR)/feed_points/moved_case.log)

# DROP OUTSIDE THE TOP COLUMN
# The worst pin of each net inside and outside the top column, from sign-off's drop
# analysis of the top. The bad case has a line cut short.
DROP_IR  ?= build/signoff/$(TOP_LEVEL)/ir
DROP_LOG ?= $(FLOW_BUILD)/tpf_top/logs/asap7/tpf_top/base/2_1_floorplan.log
drop-report-top:
	@$(call logged,python3 scripts/drop_report.py $(DROP_IR) $(DROP_LOG),$(CHECKS_DIR)/drop/top.log)
	@$(call reject,python3 scripts/drop_report.py tests/cases/drop_report_unread $(DROP_LOG), \
	  ^FAIL drop_report: unread line,$(CHECKS_DIR)/drop/unread_case.log)

# POWER AGAINST RELEASE 1.2
# The engine's standard-cell power, from both levels' sign-off power over the workload's
# window, must be at least POWER_MIN_DROP percent below release 1.2's windowed figure in
# runs/power_1v2.csv. The bad case is a pair of reports with release 1.2's own figures.
POWER_SLICE_REPORT ?= build/signoff/$(SLICE_LEVEL)/report.json
POWER_TOP_REPORT   ?= build/signoff/$(TOP_LEVEL)/report.json
POWER_MIN_DROP     ?= 20
POWER_CASE         := tests/cases/power_target_unchanged

power_target = python3 scripts/power_target.py --grade $(GRADE) --baseline runs/power_1v2.csv \
  --min-drop $(POWER_MIN_DROP) --slice $(1) --top $(2)

.PHONY: power-target
power-target:
	@$(call logged,$(call power_target,$(POWER_SLICE_REPORT),$(POWER_TOP_REPORT)),$(CHECKS_DIR)/power/target.log)
	@$(call reject,$(call power_target,$(POWER_CASE)/tpf_slice$(GRADE_SUFFIX).json,$(POWER_CASE)/tpf_top$(GRADE_SUFFIX).json), \
	  ^FAIL power target: engine standard-cell power,$(CHECKS_DIR)/power/case.log)
