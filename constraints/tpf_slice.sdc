# Sourced by tpf_slice_<mode>.sdc, which sets sdc_mode to func, bist, shift, capture or flow.
# Times in ps, capacitances in fF.

# CLOCK
# The 1 GHz grade's mode files set functional_period to 1000 before sourcing this file.
if {![info exists functional_period]} {
    set functional_period 1176
}
if {$sdc_mode in {shift capture}} {
    set core_period 10000
} else {
    set core_period $functional_period
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# TEST CONTROLS
# test_mode is static within a mode, and scan_en within func and bist, so those modes hold
# them by case analysis. The flow's own mode leaves them free so that repair sees the
# paths of every mode.
switch $sdc_mode {
    func - bist {
        # Functional operation: collars pass the macros through and the scan muxes take D.
        set_case_analysis 0 [get_ports test_mode]
        # Functional operation: scan flops capture their functional input.
        set_case_analysis 0 [get_ports scan_en]
    }
    shift - capture {
        # Scan test: collars hold the macros off and feed read data from their bypass
        # registers. scan_en switches between shift and capture with the clocks running,
        # so it stays free and both modes time it from its port. The capture mode also
        # times the bypass registers through the collars' read muxes into the logic.
        set_case_analysis 1 [get_ports test_mode]
    }
}

# MEMORY BIST SELECT
# The collars' port select comes from one register in the BIST controller, held from
# start to done. Case analysis on that register's output pin puts every collar on the
# functional port in func and on the BIST port in bist, so each mode times only the paths
# that it uses. Synthesis keeps every register's polarity, and the flop and its scan
# replacement have QN only, so the value is taken from the pin's library name: a QN pin
# gets the complement of the select.
if {$sdc_mode in {func bist}} {
    set bist_select [get_pins -of_objects [get_cells u_bist/bist_sel_q*] -filter "direction == output"]
    if {[llength $bist_select] != 1} {
        error "expected one output pin on the collar select register, found [llength $bist_select]"
    }
    set bist_value [expr {$sdc_mode eq "bist"}]
    switch [get_property $bist_select lib_pin_name] {
        Q {}
        QN { set bist_value [expr {!$bist_value}] }
        default { error "collar select register drives [get_full_name $bist_select], neither Q nor QN" }
    }
    # Collar port select, held by mode as above.
    set_case_analysis $bist_value $bist_select
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The fakeram macros have only a typical view, so they take twice the cells' derate.
set typical_only [get_lib_cells {*/fakeram7_256x34 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# DRIVERS AND LOADS
# Outputs drive the top's wires. The longest link, about 270 um from slice 3 to the intake,
# has one repeater midway, so a slice pin drives about 135 um of M4 and M5 at 0.17 to
# 0.19 fF/um plus the repeater's input, 25 fF. The transition limit makes the resizer put a
# buffer of that strength at every output, so the top's wire starts from a sharp edge.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 25 [all_outputs]
set_max_transition 80 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# LINK BUDGETS
# Derived from the top's wire lengths, for slice 3, about 230 um from the history sequencer
# and 270 um from the intake. Estimates at the slow corner with derates: 70 ps for a flop
# and its port buffer, 130 ps for 230 um of M4 and M5 with one repeater, 50 ps for an input
# buffer and setup, and 600 ps for an input into logic. Each side gets its estimate and half
# of what is left of the functional period less setup uncertainty (1141 ps at 850 MHz, 965
# ps at 1 GHz), and the delay is rounded to 10 ps. The synthesis column is the worst inside
# delay after the 850 MHz grade's synthesis at 12 streams, with ideal wires and the outputs
# loaded as above (fine_valid 550 and rst_n 600 among the inputs into logic).
#
#   link kind            ports                                outside  inside  850 MHz  1 GHz  synthesis
#   input into a flop    obs_*, fb_*, pos_*, cfg_*, bist_start    200      50      650    560         40
#   input into logic     rst_n, the ready inputs, fine_*          200     600      370    280        600
#   output from a flop   every output but scan_out                180      70      630    540        350
proc link_budget {period outside inside} {
    expr {round(($outside + ($period - 35 - $outside - $inside) / 2.0) / 10.0) * 10}
}
set data_inputs [get_ports {obs_valid obs_page* obs_offset* obs_set* obs_tag* obs_miss
                            fb_valid fb_set* fb_tag* fb_kind* pos_valid pos_entry* pos_position*
                            pos_count* cfg_* bist_start}]
set control_inputs [get_ports {rst_n open_ready close_ready close_forced_ready trig_ready rpl_ready fine_valid
                               fine_page* fine_set* fine_tag* fine_depth*}]
set link_outputs [get_ports {obs_ready fb_ready open_valid open_entry* pos_ready close_valid
                             close_page* close_position* close_count* close_forced trig_valid trig_page*
                             trig_position* fine_ready rpl_valid rpl_line* rpl_confidence*
                             rpl_depth* bist_done bist_fail* stat_* init_done}]

set_input_delay {*}$core -max [link_budget $functional_period 200 50] $data_inputs
set_input_delay {*}$core -min 0 $data_inputs
set_input_delay {*}$core -max [link_budget $functional_period 200 600] $control_inputs
set_input_delay {*}$core -min 0 $control_inputs
set_output_delay {*}$core -max [link_budget $functional_period 180 70] $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# TEST PORTS
# test_mode and scan_en come from the top's test pins. Scan ports take a fifth of the
# period each way.
set_input_delay {*}$core -max 0 [get_ports test_mode]
set_input_delay {*}$core -min 0 [get_ports test_mode]
set scan_budget [expr {$core_period / 5}]

# The tester changes scan_en at the falling edge of the test clock, within a fifth of the
# period, and the top's tree takes up to a tenth more.
if {$sdc_mode in {shift capture}} {
    set_input_delay {*}$core -clock_fall -max [expr {$scan_budget + $core_period / 10}] [get_ports scan_en]
    set_input_delay {*}$core -clock_fall -min 0 [get_ports scan_en]
} else {
    set_input_delay {*}$core -max 0 [get_ports scan_en]
    set_input_delay {*}$core -min 0 [get_ports scan_en]
}
set_input_delay {*}$core -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# FLOW MODE
# The flow's mode times every mode's paths at the functional clocks, for synthesis and
# repair.
if {$sdc_mode eq "flow" && [info exists scan_enable_bound]} {
    # test_mode changes only between test phases, with the clocks stopped, so its own
    # arrival is not timed.
    set_false_path -from [get_ports test_mode]
    # scan_en switches with the test clocks running, so the flow bounds it
    # from its port to every scan flop and clock gate, which makes repair build it as a
    # buffer tree. Its hold is timed in the shift and capture modes, from the test clocks'
    # falling edge.
    set_max_delay $scan_enable_bound -ignore_clock_latency -from [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]
} elseif {$sdc_mode eq "flow"} {
    # test_mode and scan_en change only between test phases, with the clocks stopped,
    # so their own arrival is not timed.
    set_false_path -from [get_ports {test_mode scan_en}]
}
if {$sdc_mode eq "flow"} {
    # The collars' bypass registers load only in test mode, where the clocks run at 10 ns,
    # so here they get a second cycle. The capture mode times them at 10 ns.
    set bypass [get_cells -hierarchical *bypass_q*]
    set_multicycle_path 2 -setup -to $bypass
    # Hold stays at the capturing edge, as without the multicycle.
    set_multicycle_path 1 -hold -to $bypass
}
if {$sdc_mode eq "flow" && [info exists sram_margin]} {
    # Every SRAM path must keep sram_margin of setup slack, which repair does not aim for
    # by itself. Most registers now sit behind clock gates, whose branches arrive later
    # than the SRAMs' on the free tree, so the paths into the SRAMs lose that difference.
    set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*" *]
    set_max_delay [expr {$core_period - 35 - $sram_margin}] -to $srams
    set_max_delay [expr {$core_period - 35 - $sram_margin}] -from $srams
}
