# WORST PATHS BY CLASS
# The worst setup path of each class of the level's data flow at one stage
# (CLASS_STAGE), in the func mode of CLASS_SDC, with parasitics estimated from the
# placement, or the final SPEF at 6_final.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(CLASS_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb

set ::clock_tree_built [expr { [string index $stage 0] >= 4 }]
read_sdc $::env(CLASS_SDC)
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}
if { $stage eq "6_final" } {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# CLASSES
# Each class is a name and the arguments that select its paths.
proc cells_named { pattern } {
  return [get_cells -quiet -filter "full_name =~ $pattern" *]
}
proc srams_named { pattern } {
  return [get_cells -quiet -filter "ref_name =~ fakeram* && full_name =~ $pattern" *]
}
if { [[ord::get_db_block] getName] eq "tpf_slice" } {
  set classes [list \
    "index read, tag compare and way select" [list -from [srams_named u_index/*]] \
    "record read" [list -from [srams_named u_record/*]] \
    "into the index and record banks" [list -to [srams_named *]] \
    "replay streams" [list -to [cells_named u_replay/*]] \
    "page table" [list -to [cells_named u_page_table/*]] \
    "close and index queues" [list -to [concat [cells_named u_close/*] [cells_named u_index/*]]] \
    "input ports" [list -from [all_inputs]] \
    "output ports" [list -to [all_outputs]]]
} else {
  set slices [get_cells -quiet -filter "ref_name == tpf_slice" *]
  set classes [list \
    "ring banks through their collars, from" [list -from [srams_named u_history/*]] \
    "ring banks through their collars, to" [list -to [srams_named u_history/*]] \
    "32-bit feedback counter" [list -to [cells_named u_core_regs/count_feedback_q*]] \
    "reservation count" [list -to [cells_named u_history/count*]] \
    "walkers" [list -to [cells_named u_history/gen_walker*]] \
    "ready outputs" [list -to [get_ports {obs_ready fb_ready}]] \
    "links into the slices" [list -to $slices] \
    "links from the slices" [list -from $slices] \
    "input ports" [list -from [all_inputs]] \
    "output ports" [list -to [all_outputs]]]
}

foreach { name selection } $classes {
  set paths [find_timing_paths -path_delay max {*}$selection -group_path_count 1]
  if { [llength $paths] == 0 } {
    puts "CLASS $stage $name: no path"
    continue
  }
  set worst [lindex [lsort -real -index 0 [lmap path $paths { list [get_property $path slack] $path }]] 0]
  set path [lindex $worst 1]
  puts [format "CLASS %s %s: %.1f ps, %s to %s" $stage $name [lindex $worst 0] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
