# CLOCK WIRES
# The tree is routed on M4 to M6, so its wires are estimated with M5's values
# rather than the platform's clock average, which has over twice the resistance.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The SRAMs come off the clock before the tree is built. Left on, they get a
# macro tree of their own, clocked well ahead of the registers. They are hung
# on the register tree after it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match $::env(SRAM_CELLS) [[$inst getMaster] getName]] } {
    continue
  }
  set clock_pin [$inst findITerm $::env(SRAM_CLOCK_PIN)]
  set net [$clock_pin getNet]
  if { $net == "NULL" } {
    utl::error FLW 751 "SRAM [$inst getName] has no clock."
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $clock_pin disconnect
}
puts "CTS took [llength $::sram_clock_pins] SRAM clock pins off the clock"
