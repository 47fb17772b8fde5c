# TIMING AT EACH CORNER
# The stock report reads the extracted parasitics for one corner only, which
# leaves fast-corner hold a few picoseconds off. Each corner reads them here.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
source $::env(FLOW_SCRIPTS)/top_stage_report.tcl
report_top_stage 6_final
