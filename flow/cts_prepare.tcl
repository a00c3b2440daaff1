# -----------------------------------------------------------------------------
# cts_prepare.tcl
# Clock wire values and SRAM clock pins before the tree
# -----------------------------------------------------------------------------
set block [ord::get_db_block]

# The platform prices clock wires at the stock 51 ohm/um, and the tree is
# routed on M5 at 19.
set_wire_rc -clock -layer M5

# =============================================================================
# SRAM clock pins
# =============================================================================

# The tree builder would put the SRAMs on a macro tree of their own. They
# come off the clock here and go back onto the register tree afterwards, at
# a point that clocks them ahead of the registers that drive their inputs.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "cts_prepare: [$inst getName] has no clock"
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "SRAM clocks: [llength $::sram_clock_pins] clock pins taken off the tree"
