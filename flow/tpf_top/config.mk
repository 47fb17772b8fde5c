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

# OUTLINE
# The checks read the outline, its slot on the chip (width and height in um), the pin
# edge of each port pattern (first match wins) and the bump count of each rail from here.
export TOP_OUTLINE = L
export TOP_SLOT    = 462.118 228.560
export PIN_EDGES   = obs_*:notch_east pf_*:notch_north fb_*:west *:south
export FEED_BUMPS  = VDD=13,VSS=13
export TOP_PLAN    = $(FLOW_SCRIPTS)/top_plan.tcl

# FLOORPLAN
# In um. The die is an L, derived in the plan's floorplan section from the
# slice outline: margins of top-level rows along the die's edges, a keep-out
# between each slice's pin edge and the column, slice gaps under the 12 um
# channel limit and a corridor over slices 2 and 3 for slice 3's links.
export EDGE_MARGIN        = 11.0
export COLUMN_KEEPOUT     = 3.0
export SLICE_GAP          = 10.0
export CORRIDOR           = 12.0
export TOP_COLUMN_WIDTH   = 110.0
export SEQUENCER_CHANNEL  = 40.0
export RING_BOTTOM        = 36.0
export CORE_MARGIN        = 1.08
export PRE_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/top_outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export SCAN_FLOP_CELLS    = DFFHQNx*
export SCAN_CELL          = SDFHx1

# MACROS
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
export MACRO_HALO          = 2.0
export MACRO_PLACE_HALO    = 0 0
export MACRO_ROWS_HALO_X   = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y   = $(MACRO_HALO)

# POWER
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl

# PINS
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5

# Release 1.1's pin shapes, so that every grade drops into the same place on the chip.
export TOP_PIN_SHAPES = $(FLOW_SCRIPTS)/../tpf_top/pins_1v1.tcl

# PLACEMENT
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_SCRIPTS)/place_report.tcl
export SCAN_CHAINS           = 12
export SCAN_MAX_LENGTH       = 500
export SCAN_SYNC_FIRST_STAGE = */stage1_q*
export PRE_RESIZE_TCL        = $(FLOW_SCRIPTS)/top_port_buffers.tcl
export INPUT_PORT_BUFFER     = BUFx2_ASAP7_75t_R
export OUTPUT_PORT_BUFFER    = BUFx4f_ASAP7_75t_R

# CLOCK TREE
# Timing is repaired in POST_CTS_TCL, once the ring banks are on the tree and
# the port budgets have been read again against its mean arrival.
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/top_cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/top_cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS        = -buf_list BUFx12f_ASAP7_75t_R -root_buf BUFx16f_ASAP7_75t_R -max_skew 40 -max_slew 50
export SRAM_CELLS      = fakeram*
export SRAM_CLOCK_PIN  = clk
export CONSTRAINTS_SDC = $(STAGE_RESULTS)/1_2_yosys.sdc

# REPAIR
# In ps.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 10

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_grt_report.tcl

# FINAL
# The slice's routed GDS is merged into the top's. Fill cells are given in
# flow/flow.mk.
export PRE_FINAL_REPORT_TCL  = $(FLOW_SCRIPTS)/top_final_pre.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_final_report.tcl
export SLICE_GDS            ?= $(WORK_HOME)/../tpf_slice/results/$(PLATFORM)/tpf_slice/base/6_final.gds
export ADDITIONAL_GDS        = $(SLICE_GDS)

# STAGE INPUTS
# Hooks that the stock rules do not list restart their own stage.
STAGE_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
$(STAGE_RESULTS)/2_1_floorplan.odb: $(PRE_FLOORPLAN_TCL) $(POST_FLOORPLAN_TCL) $(FLOW_SCRIPTS)/top_plan.tcl
$(STAGE_RESULTS)/2_2_floorplan_macro.odb: $(FLOW_SCRIPTS)/top_plan.tcl
$(STAGE_RESULTS)/3_2_place_iop.odb: $(PRE_IO_PLACEMENT_TCL)
$(STAGE_RESULTS)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL)
$(STAGE_RESULTS)/3_4_place_resized.odb: $(PRE_RESIZE_TCL)
$(STAGE_RESULTS)/3_5_place_dp.odb: $(POST_DETAIL_PLACE_TCL)
$(STAGE_RESULTS)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL) $(FLOW_SCRIPTS)/top_stage_report.tcl
$(STAGE_RESULTS)/5_1_grt.odb: $(POST_GLOBAL_ROUTE_TCL)
$(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/base/6_report.log: $(PRE_FINAL_REPORT_TCL) $(POST_FINAL_REPORT_TCL)
