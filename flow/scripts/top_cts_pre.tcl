# CLOCK WIRES
# The tree is routed on M5 and above, so its wires are estimated with M5's
# values rather than the platform's clock average, which has over twice the
# resistance.
set_wire_rc -clock -layer M5

# RING BANK CLOCK PINS
# The ring banks come off the clock before the tree is built. Left on, they
# get a macro tree of their own, clocked well ahead of the registers. They are
# hung on the register tree after it is built. The slices stay on the clock,
# so that the tree counts their internal insertion delay from their timing
# views.
set ::ring_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match $::env(SRAM_CELLS) [[$inst getMaster] getName]] } {
    continue
  }
  set clock_pin [$inst findITerm $::env(SRAM_CLOCK_PIN)]
  set net [$clock_pin getNet]
  if { $net == "NULL" } {
    utl::error FLW 761 "Ring bank [$inst getName] has no clock."
  }
  lappend ::ring_clock_pins [$inst getName]
  $clock_pin disconnect
}
puts "CTS took [llength $::ring_clock_pins] ring bank clock pins off the clock"
