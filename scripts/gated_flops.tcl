# -----------------------------------------------------------------------------
# gated_flops.tcl
# Share of flops behind clock gates, and SLVT share
# -----------------------------------------------------------------------------
# Usage: openroad -exit -no_init scripts/gated_flops.tcl
# Environment: DESIGN_ODB (a database) or DESIGN_DEF with PLATFORM_LEFS,
# GATED_MIN_PCT, SLVT_MAX_PCT, REPORT (output file).

proc env_or {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# Design
if {[info exists ::env(DESIGN_ODB)]} {
  read_db $::env(DESIGN_ODB)
} else {
  foreach lef $::env(PLATFORM_LEFS) {
    read_lef $lef
  }
  read_def $::env(DESIGN_DEF)
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "ERROR: no design loaded"
  exit 1
}

# Clock driver of a flop
# Walks back through buffers and inverters of the clock tree to the first
# cell that is neither, which is a clock gate or the clock port.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "open"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port"
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
        break
      }
    }
    if {$driver eq ""} {
      return "open"
    }
    set master [[$driver getInst] getMaster]
    set name [$master getName]
    if {[string match "ICG*" $name]} {
      return "gate"
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} $name]} {
      return "logic"
    }
    set input ""
    foreach term [[$driver getInst] getITerms] {
      if {[$term isInputSignal]} {
        set input $term
        break
      }
    }
    set net [$input getNet]
  }
  return "deep"
}

# Count
set flops 0
set gated 0
set cells 0
set slvt 0
set ungated_names {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP|FILLERxp)} $name]} {
    continue
  }
  incr cells
  if {[string match "*_SL" $name]} {
    incr slvt
  }
  if {![regexp {^(DFF|SDF|DHL|DLL)} $name]} {
    continue
  }
  if {[regexp {^(DHL|DLL)} $name]} {
    continue
  }
  incr flops
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    puts "ERROR: flop [$inst getName] has no CLK pin"
    exit 1
  }
  set source [clock_source $clock_pin]
  if {$source eq "gate"} {
    incr gated
  } elseif {$source eq "open" || $source eq "deep"} {
    puts "ERROR: clock of [$inst getName] could not be traced ($source)"
    exit 1
  } else {
    lappend ungated_names [$inst getName]
  }
}

if {$flops == 0 || $cells == 0} {
  puts "ERROR: no flops or cells found"
  exit 1
}

set gated_pct [expr {100.0 * $gated / $flops}]
set slvt_pct [expr {100.0 * $slvt / $cells}]
set gated_min [env_or GATED_MIN_PCT 90]
set slvt_max [env_or SLVT_MAX_PCT 32]

set lines {}
lappend lines [format "%-18s %8d" flops $flops]
lappend lines [format "%-18s %8d" gated_flops $gated]
lappend lines [format "%-18s %8.2f  (limit >= %s)" gated_pct $gated_pct $gated_min]
lappend lines [format "%-18s %8d" cells $cells]
lappend lines [format "%-18s %8d" slvt_cells $slvt]
lappend lines [format "%-18s %8.2f  (limit <= %s)" slvt_pct $slvt_pct $slvt_max]
foreach line $lines {
  puts $line
}
if {[info exists ::env(REPORT)]} {
  set out [open $::env(REPORT) w]
  puts $out [join $lines "\n"]
  puts $out "ungated flops:"
  foreach name $ungated_names {
    puts $out "  $name"
  }
  close $out
}

set failed 0
if {$gated_pct < $gated_min} {
  puts "FAIL: gated flop share $gated_pct% below $gated_min%"
  set failed 1
}
if {$slvt_pct > $slvt_max} {
  puts "FAIL: SLVT share $slvt_pct% above $slvt_max%"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "PASS: gated flops and SLVT share"
