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

# The tree builder would put the SRAMs on a macro tree of their own. Each
# SRAM's own clock gate comes off the clock here, and goes back onto the
# register tree afterwards at a point that clocks the SRAM ahead of the
# registers that drive its inputs.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set gate "NULL"
  foreach term [[[$inst findITerm clk] getNet] getITerms] {
    if {[$term isOutputSignal]} {
      set gate [$term getInst]
    }
  }
  if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "cts_prepare: no clock gate drives [$inst getName]"
  }
  set pin [$gate findITerm CLK]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "cts_prepare: [$gate getName] has no clock"
  }
  lappend ::sram_clock_pins [list [$inst getName] [$gate getName] [$net getName]]
  $pin disconnect
}
puts "SRAM clocks: [llength $::sram_clock_pins] SRAM clock gates taken off the tree"
