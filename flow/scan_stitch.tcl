# -----------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains ordered by location
# -----------------------------------------------------------------------------
set block [ord::get_db_block]

# =============================================================================
# First placement
# =============================================================================

# The pins are fixed by the floorplan, so the flow skips this placement.
# It is run here only to give the flops places to order the chains by.
global_placement -skip_io -density [place_density_with_lb_addon]

# =============================================================================
# Flops and ports
# =============================================================================
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set chains 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName]]} {
    incr chains
  }
}
if {$chains == 0} {
  error "scan_stitch: the design has no scan_in ports"
}

set per_chain [expr {([llength $flops] + $chains - 1) / $chains}]
if {$per_chain > $::env(SCAN_CHAINS_MAX_FLOPS)} {
  error "scan_stitch: [llength $flops] flops need $per_chain a chain on $chains chains"
}

# =============================================================================
# Order
# =============================================================================

# Flops are taken in bands of 20 rows, west to east and back, so each
# chain covers a compact stretch of the core.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band [expr {20 * $row_height}]
set keyed {}
foreach inst $flops {
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend keyed [list $row $along $inst]
}
set ordered {}
foreach entry [lsort -command {apply {{a b} {
    set by_row [expr {[lindex $a 0] - [lindex $b 0]}]
    expr {$by_row != 0 ? $by_row : [lindex $a 1] - [lindex $b 1]}
  }}} $keyed] {
  lappend ordered [lindex $entry 2]
}

# =============================================================================
# Stitch
# =============================================================================
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $pin connect $net
  }
  return $net
}

set enable_net [port_net $block scan_en]
set start 0
set base [expr {[llength $ordered] / $chains}]
set extra [expr {[llength $ordered] % $chains}]

for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach inst [lrange $ordered $start [expr {$start + $length - 1}]] {
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $enable_net
    set previous [output_net $block $inst]
  }
  incr start $length

  # The RTL ties each scan output low; the tie cell goes with its net.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set tied [$bterm getNet]
  $bterm disconnect
  if {$tied ne "NULL"} {
    foreach pin [$tied getITerms] {
      set driver [$pin getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $bterm connect $previous
}

puts "Scan stitch: [llength $ordered] flops on $chains chains of at most [expr {$base + ($extra > 0)}]"
