# -----------------------------------------------------------------------------
# gated_flops.tcl
# Share of flops behind clock gates, and SLVT share
# -----------------------------------------------------------------------------

# =============================================================================
# Design
# =============================================================================
if {[info exists ::env(DESIGN_ODB)]} {
  read_db $::env(DESIGN_ODB)
} else {
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  read_def $::env(DESIGN_DEF)
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL gating: no design loaded"
  exit 1
}

# =============================================================================
# Clock source of a flop
# =============================================================================

# Walks back through the clock tree's buffers and inverters (BUF, INV,
# CKINV and the HB delay cells) to the first cell that is neither.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return open
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return port
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
        break
      }
    }
    if {$driver eq ""} {
      return open
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return gate
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
      return logic
    }
    set net [[$driver findITerm A] getNet]
  }
  return deep
}

# =============================================================================
# Count
# =============================================================================

# Fill, decap and tap cells are left out by LEF class and by name.
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set physical_names {^(FILLER|DECAP|TAPCELL)}

set flops 0
set gated 0
set cells 0
set slvt 0
set ungated {}
set untraced {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in $physical_types || [regexp $physical_names $name]} {
    continue
  }
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }

  if {![regexp {^(DFF|SDF|ASYNC_DFF)} $name]} {
    continue
  }
  incr flops
  set clock_pin [$inst findITerm CLK]
  set source [expr {$clock_pin eq "NULL" ? "open" : [clock_source $clock_pin]}]
  switch $source {
    gate {
      incr gated
    }
    port - logic {
      lappend ungated "[$inst getName] ($source)"
    }
    default {
      lappend untraced "[$inst getName] ($source)"
    }
  }
}

# =============================================================================
# Report
# =============================================================================
set gated_min 90.0
set slvt_max 32.0
set gated_pct [expr {$flops ? 100.0 * $gated / $flops : 0.0}]
set slvt_pct [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]

set lines [list \
  [format "%-14s %8d" flops $flops] \
  [format "%-14s %8d" gated_flops $gated] \
  [format "%-14s %8.2f   limit >= %.0f" gated_pct $gated_pct $gated_min] \
  [format "%-14s %8d" cells $cells] \
  [format "%-14s %8d" slvt_cells $slvt] \
  [format "%-14s %8.2f   limit <= %.0f" slvt_pct $slvt_pct $slvt_max]]
puts [join $lines "\n"]

if {[info exists ::env(REPORT)]} {
  set out [open $::env(REPORT) w]
  puts $out [join $lines "\n"]
  puts $out "\nungated flops:"
  foreach entry $ungated {
    puts $out "  $entry"
  }
  close $out
}

set failures 0
if {$flops == 0 || [llength $untraced] > 0} {
  puts "FAIL gating: $flops flops, [llength $untraced] clocks not traced [lrange $untraced 0 4]"
  incr failures
} elseif {$gated_pct < $gated_min} {
  puts [format "FAIL gating: %.2f%% of flops gated, below %.0f%%" $gated_pct $gated_min]
  incr failures
} else {
  puts [format "PASS gating: %.2f%% of %d flops gated" $gated_pct $flops]
}
if {$slvt_pct > $slvt_max} {
  puts [format "FAIL slvt: %.2f%% of %d cells, above %.0f%%" $slvt_pct $cells $slvt_max]
  incr failures
} else {
  puts [format "PASS slvt: %.2f%% of %d cells" $slvt_pct $cells]
}
exit [expr {$failures > 0}]
