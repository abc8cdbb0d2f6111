# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Find macros by master
# Instance names are matched only for the bank number (the first number after
# "bank") and the row ("low" in the name means the lower row). Others are taken
# in name order.
set data_macros {}
set link_macros {}
set desc_macros {}
set calendar_macros {}
set refcount_macros {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_256x256 { lappend data_macros $inst }
    fakeram7_256x32 { lappend link_macros $inst }
    fakeram_256x64 { lappend desc_macros $inst }
    fakeregfile_128x64 { lappend calendar_macros $inst }
    fakeregfile_64x64 { lappend refcount_macros $inst }
  }
}
foreach {kind list expected} [list data $data_macros 8 link $link_macros 4 descriptor $desc_macros 4 \
    calendar $calendar_macros 1 refcount $refcount_macros 1] {
  if {[llength $list] != $expected} {
    utl::error FLW 910 "found [llength $list] $kind macros, expected $expected"
  }
}

proc bank_of {inst} {
  if {![regexp -nocase {bank[^0-9]*([0-9]+)} [$inst getName] -> bank]} {
    utl::error FLW 911 "no bank number in macro name [$inst getName]"
  }
  return $bank
}

proc by_name {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

# Sort the data macros into columns and rows
array unset data_low
array unset data_high
foreach inst $data_macros {
  set bank [bank_of $inst]
  if {[regexp -nocase {low} [$inst getName]]} {
    set data_low($bank) $inst
  } else {
    set data_high($bank) $inst
  }
}
set banks [lsort -integer [array names data_low]]
if {[llength $banks] != 4 || [lsort -integer [array names data_high]] != $banks} {
  utl::error FLW 912 "data macros do not form four banks of a low and a high macro"
}
set link_macros [lsort -command by_name $link_macros]
set desc_macros [lsort -command by_name $desc_macros]

# Read the macro sizes
proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
lassign [size_of $data_low([lindex $banks 0])] data_width data_height
lassign [size_of [lindex $link_macros 0]] link_width link_height

# Place on the row and M4 grids
# A low macro's origin sits on a multiple of 2.16 um (rows of 0.27 um and M4 tracks
# of 0.048 um). A mirrored macro's pins land on the M4 tracks only 1.08 um off that
# grid, so the upper row starts 1.32 um above the lower one.
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}
proc place {inst x y orientation} {
  log_cmd place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
set grid 2.16

# Keep a full supply pair in every channel
# Rows west of a macro must hold a whole M5 VDD and VSS pair in a free M7 span.
# Otherwise pdngen repairs the channel with a strap of its own, wherever it
# fits, and that can land in a reserved stripe.
source [file join [file dirname [info script]] lanes.tcl]
set halo $::env(MACRO_ROWS_HALO_X)
set pair_half [expr {$::env(PDN_PAIR_OFFSET) + $::env(PDN_PAIR_WIDTH) / 2}]
set stripes [lane_stripes $block]
set centers {}
for {set i 1} {$i < [llength $stripes]} {incr i} {
  lappend centers [expr {([lindex $stripes $i-1 1] + [lindex $stripes $i 0]) / 2.0 / $dbu}]
}
proc clear_x {strip_start x centers halo pair_half grid} {
  foreach center $centers {
    if {$center - $pair_half >= $strip_start + $halo} {
      set needed [expr {$center + $pair_half + $halo}]
      return [snap_up [expr {max($x, $needed)}] $grid]
    }
  }
  return $x
}

# Lay out the array columns
set bank_channel $::env(BANK_CHANNEL)
set link_channel $::env(LINK_CHANNEL)
set array_width [expr {4 * ($bank_channel + $data_width) + 2 * ($link_channel + $link_width)}]
set band [expr {($core_x1 - $core_x0 - $array_width) / 2}]
if {$band < $::env(EDGE_BAND_MIN)} {
  utl::error FLW 913 [format "core too narrow for the macro array: edge bands of %.1f um" $band]
}

# Set the center line
# The array stands NORTH_BAND below the north edge, and the band between it and
# the south row takes the scheduler, enqueue, descriptor and free-cell logic.
set south_row_top [expr {$core_y0 + [lindex [size_of [lindex $desc_macros 0]] 1]}]
set low_y [expr {floor(($core_y1 - $::env(NORTH_BAND) - 2 * $data_height - 1.32) / $grid) * $grid}]
set high_y [expr {$low_y + $data_height + 1.32}]
set low_top [expr {$low_y + $data_height}]
set center_line [expr {($low_top + $high_y) / 2}]
puts [format "macros: center line at %.3f um, bands of %.1f um south, %.1f um north and %.1f um west and east" \
  $center_line [expr {$low_y - $south_row_top}] [expr {$core_y1 - $high_y - $data_height}] $band]

# Place the bank columns and the link macros
set x [expr {$core_x0 + $band}]
foreach bank $banks {
  set x [clear_x $x [snap_up [expr {$x + $bank_channel}] $grid] $centers $halo $pair_half $grid]
  place $data_low($bank) $x $low_y R0
  place $data_high($bank) $x $high_y MX
  set x [expr {$x + $data_width}]
  if {$bank == [lindex $banks 1]} {
    foreach {lower upper} $link_macros {
      set x [clear_x $x [snap_up [expr {$x + $link_channel}] $grid] $centers $halo $pair_half $grid]
      place $lower $x [expr {floor(($low_top - $link_height) / $grid) * $grid}] R0
      place $upper $x $high_y MX
      set x [expr {$x + $link_width}]
    }
  }
}

if {$x > $core_x1 - $::env(EDGE_BAND_MIN)} {
  utl::error FLW 914 [format "macro array ends at %.1f um, inside the east edge band" $x]
}

# Place the south row
# The descriptor macros and the calendar stand west of the middle of the south
# edge and the reference count east of it, leaving the middle to the clock switch.
set south_channel $::env(SOUTH_CHANNEL)
set clock_gap $::env(CLOCK_GAP)
set middle [expr {($core_x0 + $core_x1) / 2}]
set west_row [concat $desc_macros $calendar_macros]
set west_width 0.0
foreach inst $west_row {
  set west_width [expr {$west_width + [lindex [size_of $inst] 0] + $south_channel}]
}
set x [expr {$middle - $clock_gap / 2 - $west_width}]
foreach inst $west_row {
  set x [clear_x $x [snap_up [expr {$x + $south_channel}] $grid] $centers $halo $pair_half $grid]
  place $inst $x $core_y0 R0
  set x [expr {$x + [lindex [size_of $inst] 0]}]
}
set x [clear_x $x [snap_up [expr {max($x, $middle + $clock_gap / 2) + $south_channel}] $grid] \
  $centers $halo $pair_half $grid]
place [lindex $refcount_macros 0] $x $core_y0 R0

# Report the placement
foreach inst [lsort -command by_name [concat $data_macros $link_macros $desc_macros $calendar_macros $refcount_macros]] {
  set box [$inst getBBox]
  puts [format "macros: %-40s %-20s %-3s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
