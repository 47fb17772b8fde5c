# CTRL.ENABLE RESETS TO 0
# A metal-only change on the routed top. The next state of u_ahb/ctrl_q[0] is
# an AO32 that takes (hwdata[0] | reset) when the load enable is high and holds
# otherwise. Its A1 moves to hwdata[0] and its A2 to the synchronized reset
# (active low), so a reset loads 0. No cell is added, removed or moved.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
read_sdc $::env(ECO_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]

proc eco_fail {message} {
  puts "ECO FAIL $message"
  exit 1
}

# Instance names keep the netlist's escapes (u_ahb\/ctrl_q\[0\]), matched without them
proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [string match {BUFx*} [[$inst getMaster] getName]]
}

# The net ahead of any buffers that drive this one
proc through_buffers {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    eco_fail "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc describe {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isClocked] && [$net getSigType] eq "SIGNAL"} {
      lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
    }
  }
  return "[$inst getName] [[$inst getMaster] getName] [lsort $pins]"
}

# FIND THE REGISTER AND ITS NEXT-STATE GATE
set flops {}
foreach inst [$block getInsts] {
  if {[string match {u_ahb/ctrl_q\[0\]*} [plain_name $inst]]} {
    lappend flops $inst
  }
}
if {[llength $flops] != 1} {
  eco_fail "expected one u_ahb/ctrl_q\[0\] register, found [llength $flops]"
}
set flop [lindex $flops 0]
set next_net [pin_net $flop D]
set gate [[driver_of $next_net] getInst]
if {![string match {AO32x*} [[$gate getMaster] getName]]} {
  eco_fail "[$gate getName] drives [$flop getName]/D and is no AO32"
}

# A2 and A3 carry the load enable, A1 the loaded value and B1, B2 the hold
# term. The loaded value must be an OR of hwdata[0] and the inverted reset.
set load_net [pin_net $gate A2]
if {[pin_net $gate A3] ne $load_net} {
  eco_fail "[$gate getName] A2 and A3 are on different nets"
}
set value_net [pin_net $gate A1]
set value_gate [[driver_of $value_net] getInst]
if {![string match {OR2x*} [[$value_gate getMaster] getName]]} {
  eco_fail "[$value_gate getName] drives [$gate getName]/A1 and is no OR2"
}

set data_net ""
set reset_net ""
foreach pin {A B} {
  set net [pin_net $value_gate $pin]
  set source [through_buffers $net]
  set port [$block findBTerm {hwdata[0]}]
  if {$port ne "NULL" && [$port getNet] eq $source} {
    set data_net $net
  } else {
    set reset_net $source
  }
}
if {$data_net eq "" || $reset_net eq ""} {
  eco_fail "[$value_gate getName] is not hwdata\[0\] OR a reset"
}
set inverter [[driver_of $reset_net] getInst]
if {![string match {INVx*} [[$inverter getMaster] getName]]} {
  eco_fail "the reset into [$value_gate getName] comes from [$inverter getName], no inverter"
}
set rst_n_net [pin_net $inverter A]

# The synchronized reset must come from the hclk reset synchronizer
proc fanin_reaches {net pattern depth} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    return 0
  }
  set inst [$driver getInst]
  if {[string match $pattern [plain_name $inst]]} {
    return 1
  }
  if {$depth == 0 || [[$inst getMaster] isSequential]} {
    return 0
  }
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      if {[fanin_reaches [$input getNet] $pattern [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}
if {![fanin_reaches $rst_n_net {u_ahb_reset_sync/stage2_q*} 8]} {
  eco_fail "[$rst_n_net getName] does not come from u_ahb_reset_sync"
}

puts "ECO register [$flop getName] D=[$next_net getName]"
puts "ECO before [describe $gate]"
puts "ECO data [$data_net getName] reset_n [$rst_n_net getName] load [$load_net getName]"

# EDIT
set touched [list $value_net $data_net $load_net $rst_n_net]
global_route -start_incremental

set pin_a1 [$gate findITerm A1]
$pin_a1 disconnect
$pin_a1 connect $data_net
set pin_a2 [$gate findITerm A2]
$pin_a2 disconnect
$pin_a2 connect $rst_n_net
puts "ECO after [describe $gate]"

foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "ECO touched net [$net getName]"
}

# ROUTE THE TOUCHED NETS
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args

if {![design_is_routed]} {
  eco_fail "nets are left unrouted"
}
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
puts "ECO antenna violations $antenna_nets"

# FILL
# No cell was added or removed, so the rows stay full.
set fill_before [llength [$block getInsts]]
filler_placement $::env(FILL_CELLS)
puts "ECO fillers added [expr {[llength [$block getInsts]] - $fill_before}]"

# RESULTS
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_START_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
puts "ECO written $::env(RESULTS_DIR)/6_1_fill.odb"
