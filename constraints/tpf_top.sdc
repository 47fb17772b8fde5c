# Sourced by tpf_top_<mode>.sdc, which sets sdc_mode to func, bist, shift, capture or flow.
# Times in ps, capacitances in fF.

# CLOCKS
# In scan both clocks come from the tester at 10 ns. The 1 GHz grade's mode files set
# functional_period to 1000 before sourcing this file.
if {![info exists functional_period]} {
    set functional_period 1176
}
if {$sdc_mode in {shift capture}} {
    set core_period 10000
    set ahb_period 10000
} else {
    set core_period $functional_period
    set ahb_period 2000
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name hclk -period $ahb_period [get_ports hclk]
set_clock_uncertainty -setup 35 [get_clocks {clk_core hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core hclk}]

# TEST CONTROLS
# test_mode is static within a mode, and scan_en within func and bist, so those modes hold
# them by case analysis. The flow's own mode leaves them free so that repair sees the
# paths of every mode.
switch $sdc_mode {
    func - bist {
        # Functional operation: collars pass the macros through and resets are synchronized.
        set_case_analysis 0 [get_ports test_mode]
        # Functional operation: scan flops capture their functional input.
        set_case_analysis 0 [get_ports scan_en]
    }
    shift - capture {
        # Scan test: collars hold the macros off and feed read data from their bypass
        # registers, and the tester drives the resets. scan_en switches between shift and
        # capture with the clocks running, so it stays free and both modes time it from
        # its port. The capture mode also times the bypass registers through the collars'
        # read muxes into the logic.
        set_case_analysis 1 [get_ports test_mode]
    }
}

# MEMORY BIST SELECT
# The ring collars' port select comes from one register in the top BIST controller, held
# from start to done. Case analysis on that register's output pin puts both collars on the
# functional port in func and on the BIST port in bist, so each mode times only the paths
# that it uses. Synthesis keeps every register's polarity, and the flop and its scan
# replacement have QN only, so the value is taken from the pin's library name: a QN pin
# gets the complement of the select.
if {$sdc_mode in {func bist}} {
    set bist_select [get_pins -of_objects [get_cells u_bist/bist_sel_q*] -filter "direction == output"]
    if {[llength $bist_select] != 1} {
        error "expected one output pin on the ring collar select register, found [llength $bist_select]"
    }
    set bist_value [expr {$sdc_mode eq "bist"}]
    switch [get_property $bist_select lib_pin_name] {
        Q {}
        QN { set bist_value [expr {!$bist_value}] }
        default { error "ring collar select register drives [get_full_name $bist_select], neither Q nor QN" }
    }
    # Ring collar port select, held by mode as above.
    set_case_analysis $bist_value $bist_select
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The ring macros have only a typical view, so they take twice the cells' derate.
set typical_only [get_lib_cells */fakeram7_2048x39]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ahb [at_mean_arrival hclk]

# OBSERVATION
set_input_delay {*}$core -max 470 [get_ports {obs_valid obs_line* obs_hit obs_demand obs_source*}]
set_input_delay {*}$core -min 0 [get_ports {obs_valid obs_line* obs_hit obs_demand obs_source*}]
set_output_delay {*}$core -max 530 [get_ports obs_ready]
set_output_delay {*}$core -min 0 [get_ports obs_ready]

# PREFETCH REQUEST
set_output_delay {*}$core -max 530 [get_ports {pf_valid pf_line* pf_confidence* pf_depth*}]
set_output_delay {*}$core -min 0 [get_ports {pf_valid pf_line* pf_confidence* pf_depth*}]
set_input_delay {*}$core -max 470 [get_ports pf_ready]
set_input_delay {*}$core -min 0 [get_ports pf_ready]

# FEEDBACK
set_input_delay {*}$core -max 590 [get_ports {fb_valid fb_line* fb_kind*}]
set_input_delay {*}$core -min 0 [get_ports {fb_valid fb_line* fb_kind*}]
set_output_delay {*}$core -max 590 [get_ports fb_ready]
set_output_delay {*}$core -min 0 [get_ports fb_ready]

# AHB-LITE
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hrdata* hreadyout hresp}]
set_input_delay {*}$ahb -max 1000 $ahb_inputs
set_input_delay {*}$ahb -min 0 $ahb_inputs
set_output_delay {*}$ahb -max 1000 $ahb_outputs
set_output_delay {*}$ahb -min 0 $ahb_outputs

# RESETS
# Both resets are asynchronous and have no input delay. Every path from them is bounded by
# one hclk period, the longer of the two, without clock latency, and none has a hold check,
# since no clock launches them.
#
# rst_core_n clears the core's reset synchronizers, and while it is low obs_ready and
# fb_ready are low at once, which also holds the intake's input valids. After their output
# budgets the ready outputs keep 1470 and 1410 ps. A core period would leave 646 and 586 ps,
# but synthesis then counts the path from a late start and misses the clock by 105 ps.
set_max_delay 2000 -ignore_clock_latency -from [get_ports rst_core_n]
# Asynchronous core reset: no launching clock, so no hold check.
set_false_path -hold -from [get_ports rst_core_n]

# hresetn clears the AHB-Lite reset synchronizers and the early-transfer flag, and drives
# hreadyout and hresp through logic, so that hreadyout is high and hresp low while it is low.
# In test mode it also reaches the synchronous resets behind the synchronizers. Its bound
# makes a release seen at one hclk edge reach the flag before the next, where the first
# transfer after reset can set it. The flag needs no recovery check against hclk: it is 0
# when hresetn rises, and the master drives IDLE in that cycle, so nothing sets it at the
# release edge. On hreadyout and hresp the bound includes their AHB-Lite output budget,
# which leaves 1000 ps for the logic.
set_max_delay 2000 -ignore_clock_latency -from [get_ports hresetn]
# Asynchronous AHB-Lite reset: no launching clock, so no hold check.
set_false_path -hold -from [get_ports hresetn]

# REGISTER CROSSINGS
# Configuration and core accesses cross by request and acknowledge, each through a
# two-flop synchronizer, with address and data held stable until the acknowledge
# returns. Status crosses as synchronized levels. Each path from a crossing's source
# register is bounded by one functional core period, without clock latency, so that the
# held data settle well before the synchronized request that qualifies them.
set from_ahb [get_cells {u_ahb/cfg_req_q* u_ahb/cfg_data_q* u_ahb/access_req_q*
                         u_ahb/access_addr_q* u_ahb/access_write_q* u_ahb/access_wdata_q*}]
set from_core [get_cells {u_core_regs/cfg_ack_q* u_core_regs/access_ack_q*
                          u_core_regs/access_rdata_q* u_core_regs/access_error_q*
                          u_core_regs/status_q*}]
set_max_delay $functional_period -ignore_clock_latency -from $from_ahb -to [get_clocks clk_core]
# Crossing into clk_core: the receiving flops sample asynchronously, so no hold check.
set_false_path -hold -from $from_ahb -to [get_clocks clk_core]
set_max_delay $functional_period -ignore_clock_latency -from $from_core -to [get_clocks hclk]
# Crossing into hclk: the receiving flops sample asynchronously, so no hold check.
set_false_path -hold -from $from_core -to [get_clocks hclk]

# TEST PORTS
# test_mode and scan_en come from the tester. Chains 0 to 11 are the top's own, and the
# hclk flops stand on the chains listed in hclk_chains. The other 48 chains pass straight
# through to the slices. Scan ports take a fifth of their clock's period each way.
set_input_delay {*}$core -max 0 [get_ports test_mode]
set_input_delay {*}$core -min 0 [get_ports test_mode]

# The tester changes scan_en at the falling edge of the test clocks, within a fifth of the
# period, so that it settles half a cycle from every capture edge. Launched at the rising
# edge, its tree would need about 250 ps of hold delay to the slices' registers, whose
# clock arrives late. It reaches registers of both clocks.
if {$sdc_mode in {shift capture}} {
    set_input_delay {*}$core -clock_fall -max [expr {$core_period / 5}] [get_ports scan_en]
    set_input_delay {*}$core -clock_fall -min 0 [get_ports scan_en]
    set_input_delay {*}$ahb -clock_fall -max [expr {$ahb_period / 5}] -add_delay [get_ports scan_en]
    set_input_delay {*}$ahb -clock_fall -min 0 -add_delay [get_ports scan_en]
} else {
    set_input_delay {*}$core -max 0 [get_ports scan_en]
    set_input_delay {*}$core -min 0 [get_ports scan_en]
}
set hclk_chains {11}
foreach chain [lsort -integer [lmap port [get_ports scan_in*] {regsub {.*\[(\d+)\]} [get_name $port] {\1}}]] {
    if {$chain in $hclk_chains} {
        set reference $ahb
        set budget [expr {$ahb_period / 5}]
    } else {
        set reference $core
        set budget [expr {$core_period / 5}]
    }
    set_input_delay {*}$reference -max $budget [get_ports scan_in\[$chain\]]
    set_input_delay {*}$reference -min 0 [get_ports scan_in\[$chain\]]
    set_output_delay {*}$reference -max $budget [get_ports scan_out\[$chain\]]
    set_output_delay {*}$reference -min 0 [get_ports scan_out\[$chain\]]
}

# FLOW MODE
# The flow's mode times every mode's paths at the functional clocks, for synthesis and
# repair.
if {$sdc_mode eq "flow" && [info exists scan_enable_bound]} {
    # test_mode changes only between test phases, with the clocks stopped, so its own
    # arrival is not timed.
    set_false_path -from [get_ports test_mode]
    # scan_en switches with the test clocks running, so the flow bounds it
    # from its port to every scan flop, clock gate and slice pin, which makes repair build
    # it as a buffer tree. Its hold is timed in the shift and capture modes, from the test
    # clocks' falling edge.
    set_max_delay $scan_enable_bound -ignore_clock_latency -from [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]
} elseif {$sdc_mode eq "flow"} {
    # test_mode and scan_en change only between test phases, with the clocks stopped,
    # so their own arrival is not timed.
    set_false_path -from [get_ports {test_mode scan_en}]
}
if {$sdc_mode eq "flow" && [info exists sram_margin]} {
    # Every SRAM path must keep sram_margin of setup slack, which repair does not aim for
    # by itself. The flow's mode bounds paths into and out of the ring banks by the period
    # less setup uncertainty and that margin, so that repair works on them too.
    set ring_banks [get_cells -hierarchical -filter "ref_name =~ fakeram*" *]
    set_max_delay [expr {$core_period - 35 - $sram_margin}] -to $ring_banks
    set_max_delay [expr {$core_period - 35 - $sram_margin}] -from $ring_banks
}
if {$sdc_mode eq "flow"} {
    # The collars' bypass registers load only in test mode, where the clocks run at 10 ns,
    # so here they get a second cycle. The capture mode times them at 10 ns.
    set bypass [get_cells -hierarchical *bypass_q*]
    set_multicycle_path 2 -setup -to $bypass
    # Hold stays at the capturing edge, as without the multicycle.
    set_multicycle_path 1 -hold -to $bypass
}
