# Synthesis figures

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count cells by kind and threshold voltage
array set count {cells 0 macros 0 flops 0 scan 0 clock_gates 0 L 0 R 0 SL 0}
array set area {cells 0.0 macros 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    incr count(macros)
    set area(macros) [expr {$area(macros) + $size}]
    continue
  }
  incr count(cells)
  set area(cells) [expr {$area(cells) + $size}]
  if {[regexp {^(DFF|SDF)} $name]} {
    incr count(flops)
  }
  if {[string match ICG* $name]} {
    incr count(clock_gates)
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavor]} {
    incr count($flavor)
  }
}

set report [open $::env(REPORTS_DIR)/synth_figures.txt w]
foreach line [list \
  [format "cells %d" $count(cells)] \
  [format "cell_area_um2 %.1f" $area(cells)] \
  [format "macros %d" $count(macros)] \
  [format "macro_area_um2 %.1f" $area(macros)] \
  [format "flops %d" $count(flops)] \
  [format "clock_gates %d" $count(clock_gates)] \
  [format "lvt_pct %.1f" [expr {100.0 * $count(L) / max(1, $count(cells))}]] \
  [format "rvt_pct %.1f" [expr {100.0 * $count(R) / max(1, $count(cells))}]] \
  [format "slvt_pct %.1f" [expr {100.0 * $count(SL) / max(1, $count(cells))}]]] {
  puts "synth: $line"
  puts $report $line
}
close $report
