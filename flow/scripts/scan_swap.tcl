# SCAN FLOP SWAP
# Each flop becomes the scan flop of its own threshold voltage. The scan flop
# has QN only, as the flop does, so the function is unchanged with SE low. SI
# stays open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
  if { [string match $::env(SCAN_FLOP_CELLS) [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}

foreach inst $flops {
  set master [$inst getMaster]
  regsub {^[^_]+} [$master getName] $::env(SCAN_CELL) scan_name
  set scan_master [$db findMaster $scan_name]
  if { $scan_master == "NULL" } {
    utl::error FLW 701 "No scan cell $scan_name for [$inst getName]."
  }
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
}

puts "SCAN swapped [llength $flops] flops to $::env(SCAN_CELL)"

# Exceptions and case analysis that name a flop went with the old instance,
# so the SDC is read again onto the new ones.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
