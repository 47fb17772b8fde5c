export DESIGN_NAME     = tpf_slice
export DESIGN_NICKNAME = tpf_slice
export PLATFORM        = asap7

# SYNTH_NETLIST_FILES and SDC_FILE are given by flow/flow.mk

# LIBRARIES
export ASAP7_USE_VT ?= RVT LVT
export CORNER        = WC
export CORNERS       = slow fast
export SRAM_LEFS     = $(PLATFORM_DIR)/lef/fakeram7_256x34.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export SRAM_LIBS     = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)

# FLOORPLAN
# Starting utilization counts standard cells, with every flop as its scan
# replacement, and macros over the core.
export CORE_UTILIZATION  = 54
export CORE_ASPECT_RATIO = 0.94
export CORE_MARGIN       = 1.08
# Release 1.2's core, which the top's L and the locked die area are built around. Both
# grades share it whenever the rule gives a larger one.
export SLICE_CORE_LIMIT  = 102.546 96.120
export PRE_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/slice_outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export SCAN_FLOP_CELLS   = DFFHQNx*
export SCAN_CELL         = SDFHx1

# MACROS
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/slice_macros.tcl
export MACRO_HALO          = 2.0
export SRAM_CHANNEL        = 16.0
export MACRO_ROWS_HALO_X   = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y   = $(MACRO_HALO)

# POWER
export PDN_TCL = $(FLOW_SCRIPTS)/slice_pdn.tcl

# PINS
# Every port on the east edge, which the floorplan check reads.
export PIN_EDGES = *:east
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/slice_pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# PLACEMENT
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_SCRIPTS)/place_report.tcl
export SCAN_CHAINS     = 12
export SCAN_MAX_LENGTH = 500
export PRE_RESIZE_TCL     = $(FLOW_SCRIPTS)/slice_port_buffers.tcl
export OUTPUT_PORT_BUFFER = BUFx4f_ASAP7_75t_R

# CLOCK TREE
# Timing is repaired in POST_CTS_TCL, once the SRAMs are on the tree and the
# port budgets have been read again against its mean arrival. The skew bound
# keeps the registers at the ports near that mean, and the slew aim keeps the
# clock pins under their typical-corner limit. Leaves drive clusters of up to 30
# sinks within 60 um and may be BUFx6f, whose internal power is about half of a
# BUFx12f's: the leaves on the free-running branches toggle every cycle.
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/slice_cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/slice_cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS        = -buf_list "BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R" -root_buf BUFx16f_ASAP7_75t_R -max_skew 40 -max_slew 50 \
                         -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60
export SRAM_CELLS      = fakeram*
export SRAM_CLOCK_PIN  = clk
export CONSTRAINTS_SDC = $(STAGE_RESULTS)/1_2_yosys.sdc

# REPAIR
# In ps. The hold margin covers the few picoseconds that flat timing of the
# top loses inside the slice.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 12

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_report.tcl

# FINAL
# Fill cells are given in flow/flow.mk.
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_report.tcl

# VIEWS
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS)

# STAGE INPUTS
# Hooks that the stock rules do not list restart their own stage.
STAGE_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
$(STAGE_RESULTS)/2_1_floorplan.odb: $(PRE_FLOORPLAN_TCL) $(POST_FLOORPLAN_TCL)
$(STAGE_RESULTS)/3_2_place_iop.odb: $(PRE_IO_PLACEMENT_TCL)
$(STAGE_RESULTS)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL)
$(STAGE_RESULTS)/3_4_place_resized.odb: $(PRE_RESIZE_TCL)
$(STAGE_RESULTS)/3_5_place_dp.odb: $(POST_DETAIL_PLACE_TCL)
$(STAGE_RESULTS)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL) $(FLOW_SCRIPTS)/clock_report.tcl
$(STAGE_RESULTS)/5_1_grt.odb: $(POST_GLOBAL_ROUTE_TCL)
$(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/base/6_report.log: $(POST_FINAL_REPORT_TCL)
