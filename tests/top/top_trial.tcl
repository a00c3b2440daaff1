# -----------------------------------------------------------------------------
# top_trial.tcl
# Two engines and their monitors placed and routed
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] top_common.tcl]

set_thread_count $::env(THREADS)
set out_dir $::env(TOP_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(BLOCK_LEF)
read_lef $::env(MONITOR_LEF)
read_liberty $::env(BLOCK_LIB)
read_verilog $::env(TOP_VERILOG)
link_design top_trial

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc microns {value} {
  expr {$value / double($::dbu)}
}

proc snap_up {value grid} {
  expr {int(ceil(double($value) / $grid)) * $grid}
}

# =============================================================================
# Die and rows
# =============================================================================

# Engine origins stay on a grid of 0.432 um in x and 4.32 um in y, the least
# common multiples of the site, a row pair and the M4/M5 track pitch, so that
# the engines' pins land on the top's tracks.
set grid_x      [expr {round(0.432 * $dbu)}]
set grid_y      [expr {round(4.32 * $dbu)}]
set margin      [expr {round(12.96 * $dbu)}]
set core_margin [expr {round(2.16 * $dbu)}]

# Both engines are placed at R0, eleven M9 strap pitches apart, so that one
# top mesh of 21.6 um pitch lands on the straps of both. Ten pitches would
# leave a channel of only 4.5 um between them.
set strap_pitch [expr {round(21.6 * $dbu)}]
set engine_step [expr {11 * $strap_pitch}]

set engine_master [[$block findInst [lindex $engines 0]] getMaster]
set die_width  [snap_up [expr {2 * $margin + $engine_step + [$engine_master getWidth]}] $grid_x]
set die_height [snap_up [expr {2 * $margin + [$engine_master getHeight]}] $grid_y]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
  -core_area [list [microns $core_margin] [microns $core_margin] \
                   [microns [expr {$die_width - $core_margin}]] [microns [expr {$die_height - $core_margin}]]]
source $::env(TRACKS_TCL)

# =============================================================================
# Engines
# =============================================================================
set index 0
foreach engine $engines {
  set x [expr {$margin + $index * $engine_step}]
  place_macro -macro_name $engine -location [list [microns $x] [microns $margin]] -orientation R0
  [$block findInst $engine] setPlacementStatus FIRM
  incr index
}

# =============================================================================
# Monitors in the keep-outs
# =============================================================================
set keepout [expr {round($::env(KEEPOUT_UM) * $dbu)}]

# The monitor keeps at least 2 um from the keep-out's edges on the engine's
# side. Its origin is snapped to the site and M3 track grid in x and to a
# row pair in y, which leaves 2.4 to 2.9 um on the open sides.
set clearance [expr {round(2.0 * $dbu)}]
set row_pair  [expr {round(0.54 * $dbu)}]

foreach engine $engines monitor $monitors {
  set engine_inst [$block findInst $engine]
  set box [keepout_box $engine_inst $keepout]

  set inst [$block findInst $monitor]
  $inst setOrient [$engine_inst getOrient]
  $inst setLocation [snap_up [expr {[lindex $box 0] + $clearance}] $grid_x] \
                    [snap_up [expr {[lindex $box 1] + $clearance}] $row_pair]
  $inst setPlacementStatus FIRM
  puts "top_trial: $monitor at [format_box [box_of [$inst getBBox]]] [$inst getOrient],\
    keep-out of $engine [format_box $box]"
}

cut_rows

# =============================================================================
# Monitor supply
# =============================================================================

# The monitor is fed from the SoC, not from the engine, so each of its
# supply pins gets a straight M3 strap north through the keep-out's open
# edge to a top-level supply pin. The straps are drawn here as special
# wires, which the router treats as fixed shapes.
set strap_layer [$tech findLayer M3]
set supply_nets {}
foreach monitor $monitors {
  set suffix [string range $monitor [string length u_] end]
  foreach pin {VDD VSS} kind {-power -ground} {
    set name "${suffix}_[string tolower $pin]"
    add_global_connection -net $name -inst_pattern "^${monitor}\$" -pin_pattern "^${pin}\$" $kind
    lappend supply_nets $name
  }
}
global_connect

foreach name $supply_nets {
  set net [$block findNet $name]
  $net setSpecial
  set iterm [lindex [$net getITerms] 0]
  set inst [$iterm getInst]

  set pin_boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $strap_layer} {
        lappend pin_boxes [transform_box [$inst getTransform] [box_of $box]]
      }
    }
  }
  if {[llength $pin_boxes] != 1} {
    error "top_trial: [$inst getName]/[[$iterm getMTerm] getName] has [llength $pin_boxes] M3 shapes, expected one"
  }
  lassign [lindex $pin_boxes 0] xl yl xh yh

  set wire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $wire $strap_layer $xl $yl $xh $die_height STRIPE

  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $strap_layer $xl [expr {$die_height - $row_pair}] $xh $die_height
  $bpin setPlacementStatus FIRM
}

# =============================================================================
# Top-level pins
# =============================================================================

# Monitor signals leave on the north edge over their monitor, and each
# engine clock on the south edge under the engine's clock pin.
set reach [expr {round(10.0 * $dbu)}]
foreach monitor $monitors {
  set suffix [string range $monitor [string length u_] end]
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[string match ${suffix}_* [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
      lappend ports [$bterm getName]
    }
  }
  lassign [box_of [[$block findInst $monitor] getBBox]] xl yl xh yh
  set_io_pin_constraint -pin_names [get_ports $ports] \
    -region [format "top:%.3f-%.3f" [microns [expr {$xl - $reach}]] [microns [expr {$xh + $reach}]]]
}
foreach engine $engines {
  set clock_pin [[[$block findInst $engine] findITerm clk] getBBox]
  set center [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
  set_io_pin_constraint -pin_names [get_ports "[string range $engine [string length u_] end]_clk"] \
    -region [format "bottom:%.3f-%.3f" [microns [expr {$center - $reach}]] [microns [expr {$center + $reach}]]]
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.5

write_def $out_dir/placed.def

# =============================================================================
# Routing
# =============================================================================
set_routing_layers -signal M2-M7
if {[catch {global_route -verbose} message]} {
  puts "top_trial: global route stopped: $message"
  error "top_trial: no route"
}

set start [clock milliseconds]
if {[catch {detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1} message]} {
  puts "top_trial: detailed route stopped: $message"
  error "top_trial: no route"
}
puts [format "top_trial: detailed route took %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

# An empty report means no violation, and a missing one stops the run.
set report [open $out_dir/route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "top_trial: router violations $violations"

write_def $out_dir/routed.def
