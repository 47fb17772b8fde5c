export DESIGN_NAME     = tpf_top
export DESIGN_NICKNAME = tpf_top
export PLATFORM        = asap7

# SYNTH_NETLIST_FILES, SDC_FILE and SLICE_ABSTRACT are given by flow/flow.mk

# LIBRARIES
export ASAP7_USE_VT ?= RVT LVT
export CORNER        = WC
export CORNERS       = slow fast
export RING_LEF      = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef
export RING_LIB      = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib
export ADDITIONAL_LEFS = $(RING_LEF) $(SLICE_ABSTRACT)/tpf_slice.lef
export ADDITIONAL_LIBS = $(RING_LIB) $(SLICE_ABSTRACT)/tpf_slice_slow.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(RING_LIB) $(SLICE_ABSTRACT)/tpf_slice_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(RING_LIB) $(SLICE_ABSTRACT)/tpf_slice_fast.lib

# FLOORPLAN
export EDGE_MARGIN        = 5.0
export SLICE_CHANNEL      = 10.0
export SLICE_GAP          = 10.0
export CORRIDOR           = 10.0
export TOP_COLUMN_WIDTH   = 110.0
export SEQUENCER_CHANNEL  = 16.0
export CORE_MARGIN        = 1.08
export PRE_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/top_outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export SCAN_FLOP_CELLS    = DFFHQNx*
export SCAN_CELL          = SDFHx1

# MACROS
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
export MACRO_HALO          = 2.0
export MACRO_ROWS_HALO_X   = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y   = $(MACRO_HALO)

# POWER
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl

# PINS
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5

# PLACEMENT
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_SCRIPTS)/place_report.tcl
export SCAN_CHAINS           = 12
export SCAN_MAX_LENGTH       = 500
export SCAN_SYNC_FIRST_STAGE = */stage1_q*

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# STAGE INPUTS
# Hooks that the stock rules do not list restart their own stage.
STAGE_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
$(STAGE_RESULTS)/2_1_floorplan.odb: $(PRE_FLOORPLAN_TCL) $(POST_FLOORPLAN_TCL) $(FLOW_SCRIPTS)/top_plan.tcl
$(STAGE_RESULTS)/2_2_floorplan_macro.odb: $(FLOW_SCRIPTS)/top_plan.tcl
$(STAGE_RESULTS)/3_2_place_iop.odb: $(PRE_IO_PLACEMENT_TCL)
$(STAGE_RESULTS)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL)
$(STAGE_RESULTS)/3_5_place_dp.odb: $(POST_DETAIL_PLACE_TCL)
