# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set scan_enable [$block findBTerm scan_en]
if {$scan_enable == "NULL" || [$scan_enable getNet] == "NULL"} {
  utl::error FLW 920 "port scan_en is missing or unconnected"
}
set enable_net [$scan_enable getNet]

# Swap every functional flop for its scan twin
# SDFH and SDFL have only QN, exactly like the DFFHQN and DFFLQN flops that are
# swapped, so no output changes polarity. Until the chains are stitched after the
# first global placement, SI takes the flop's own D net: that adds no cell and no
# high-fanout net to the first placement, and the flop still captures D in shift.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(.+)$} $master_name -> edge drive flavor]} {
    continue
  }
  if {[string match *u_clock_switch* $name] || [string match *reset_sync* $name]} {
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor]
  if {$scan_master == "NULL"} {
    utl::error FLW 921 "no scan twin for $master_name"
  }

  # Record the connections and the place
  set nets {}
  foreach term {D CLK QN} {
    lappend nets $term [[$inst findITerm $term] getNet]
  }
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]

  # Replace the instance under the same name
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {term net} $nets {
    if {$net != "NULL"} {
      [$scan_inst findITerm $term] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  if {[dict get $nets D] != "NULL"} {
    [$scan_inst findITerm SI] connect [dict get $nets D]
  }
  $scan_inst setOrient $orient
  $scan_inst setLocation $x $y
  if {$status != "NONE"} {
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}

# Report flops left without scan
set kept 0
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [regexp {^(SDF|ICG)} [$master getName]]} {
    continue
  }
  set name [$inst getName]
  if {[string match *u_clock_switch* $name] || [string match *reset_sync* $name]} {
    incr kept
  } else {
    utl::warn FLW 922 "flop $name ([$master getName]) has no scan twin"
    incr plain
  }
}
puts "scan: $swapped flops swapped to scan flops, $kept kept in the clock switch and reset synchronizers"
puts "scan: $plain other flops are not scan flops"
