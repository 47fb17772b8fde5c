# ARGUMENTS
# Words NAME=VALUE, then -- and the RTL files. param, blackbox and macro_lib may repeat.
set options [dict create vt {RVT LVT} threads 4 param {} blackbox {} macro_lib {}]
set files {}
set in_files 0
foreach word $argv {
    if {$in_files} {
        lappend files $word
    } elseif {$word eq "--"} {
        set in_files 1
    } elseif {[regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
        if {$key in {param blackbox macro_lib}} {
            dict lappend options $key {*}$value
        } else {
            dict set options $key $value
        }
    } else {
        error "synth.tcl: unexpected word '$word'"
    }
}
foreach key {top out sdc} {
    if {![dict exists $options $key]} { error "synth.tcl: $key= is required" }
}
if {![llength $files]} { error "synth.tcl: no RTL files after --" }
set top [dict get $options top]
set out [dict get $options out]
file mkdir $out

# LIBRARIES
# Slow corner only. The first file sets the units (ps, fF), so the macros come last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_libs {}
foreach vt [dict get $options vt] {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
        lappend cell_libs $lib_dir/asap7sc7p5t_[format $group $vt]
    }
}
read_liberty {*}$cell_libs
foreach lib [dict get $options macro_lib] {
    read_liberty $lib
}

# Barred are the platform's fractional drives, scan flops (swapped in after the
# floorplan), clock gates other than those that the RTL instantiates, latches, and flops
# with no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set_thread_count [dict get $options threads]

# DESIGN
set_flatten_separator /
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
foreach module [dict get $options blackbox] {
    read_rtl -blackbox $module
}
foreach assignment [dict get $options param] {
    read_rtl -parameter $assignment
}
read_rtl -top $top {*}$files
link_design $top

# CONSTRAINTS
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# Instantiated clock gates stay, also where the enable is tied on. The wrapper names
# its cell u_icg.
set clock_gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# BUILD
synthesize -stages $out/stages
write_netlist $out/synth.v
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_estimate > $out/estimate.txt

# CELL COUNT
# Macros and hardened blocks are not counted.
set total 0
set flops 0
set slvt 0
set lvt 0
foreach cell [get_cells *] {
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} continue
    set master [get_property $cell ref_name]
    if {$master in [dict get $options blackbox]} continue
    incr total
    if {[string match *_SL $master]} { incr slvt }
    if {[string match *_L $master]} { incr lvt }
}
foreach cell [all_registers -cells] {
    set master [get_property $cell ref_name]
    if {[string match DFF* $master] || [string match SDF* $master]} { incr flops }
}
set share [expr {$total ? 100.0 * $slvt / $total : 0.0}]
set summary [format "%s cells %d flops %d lvt %d slvt %d slvt_pct %.1f" $top $total $flops $lvt $slvt $share]
puts $summary
set channel [open $out/cells.txt w]
puts $channel $summary
close $channel
