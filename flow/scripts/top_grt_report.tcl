source $::env(FLOW_SCRIPTS)/top_stage_report.tcl
report_top_stage 5_1_grt
