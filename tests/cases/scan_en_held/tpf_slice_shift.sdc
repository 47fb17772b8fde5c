set sdc_mode shift
source constraints/tpf_slice.sdc

# scan_en held at 1 by case analysis, as the shift mode once did, so no path starts there.
set_case_analysis 1 [get_ports scan_en]
