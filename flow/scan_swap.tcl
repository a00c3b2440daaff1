# -----------------------------------------------------------------------------
# scan_swap.tcl
# Replaces every DFFHQN with its SDFH twin
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set db [ord::get_db]

# The twin has two more pins, which the database refuses in a master swap,
# so each flop is rebuilt under its own name with its nets moved across.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $name -> drive suffix]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_$suffix]
  if {$twin eq "NULL"} {
    error "scan_swap: [$inst getName] ($name) has no scan twin"
  }

  set inst_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  incr swapped
}

# A flop left without scan would break its chain.
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|ASYNC)} [[$inst getMaster] getName]]} {
    error "scan_swap: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}
puts "Scan swap: $swapped flops"
