# Power grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the free M7 spans
# The M9 straps and every via stack through M7 sit in the middle of the spans
# between the reserved lane stripes.
source [file join [file dirname [info script]] lanes.tcl]
set stripes [lane_stripes $block]
set first_center [expr {([lindex $stripes 0 1] + [lindex $stripes 1 0]) / 2.0 / $dbu}]
set period [expr {double([lindex $stripes 1 0] - [lindex $stripes 0 0]) / $dbu}]
set core_x0 [expr {double([$core xMin]) / $dbu}]
while {$first_center - $period > $core_x0} {
  set first_center [expr {$first_center - $period}]
}

# Build the core grid
# M5 straps stand in pairs in the middle of every free span and carry the rails
# up to M8. The VDD and VSS straps on M8 and M9 alternate from one lane period to
# the next, so each net has a pitch of two lane periods (12.288 um).
set strap_width $::env(PDN_STRAP_WIDTH)
set strap_spacing [expr {$period - $strap_width}]
set strap_pitch [expr {2 * $period}]
set pair_width $::env(PDN_PAIR_WIDTH)
set pair_offset $::env(PDN_PAIR_OFFSET)
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $pair_width -spacing [expr {2 * $pair_offset - $pair_width}] \
  -pitch $period -offset [expr {$first_center - $pair_offset - $core_x0}] -starts_with POWER
# M8 may carry each net every lane period (PDN_M8_PERIODS = 1) at a width of its
# own, so that a macro's M5 straps meet a strap of each net, and a via stack to
# it, twice as often.
set m8_width [expr {[info exists ::env(PDN_M8_WIDTH)] && $::env(PDN_M8_WIDTH) ne "" ? $::env(PDN_M8_WIDTH) : $strap_width}]
set m8_pitch [expr {[info exists ::env(PDN_M8_PERIODS)] && $::env(PDN_M8_PERIODS) ne "" ? $::env(PDN_M8_PERIODS) * $period : $strap_pitch}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] -pitch $m8_pitch \
  -offset [expr {$m8_pitch / 4}] -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset [expr {$first_center - $core_x0}] -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Six rows of cuts at most in each stack from M5 to M8: the M6 and M7 pads of
# a stack span its array, and the kit's deck allows M6 no more than 640 nm
# across its direction (M6.W.2), where a full 2 um strap crossing gave 1.9 um.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Build a grid over each macro
# M5 straps cross each macro and pick up its M4 supply pins. A macro narrower
# than two lane periods gets a strap of each net every sixth of a period, since
# its current otherwise runs along its thin M4 pins to a single pair (R20: 46 mV
# at the 8 um wide reference-count macro). Above and
# below a macro the core straps stop 1 um from it, inside the 2 um that the rows
# keep. With a halo as high as the rows' own, the straps were trimmed back past
# the first rail there, which then had no via over the macro's whole width. The
# sides keep 2 um, so that no strap runs along the pin edge.
set macro_halo {2 1 2 1}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set x0 [expr {double([[$inst getBBox] xMin]) / $dbu}]
  set offset [expr {fmod($first_center - $pair_offset - $x0, $period)}]
  if {$offset < 0} {
    set offset [expr {$offset + $period}]
  }

  # Escape the name, since pdngen matches instances by regular expression
  set name [$inst getName]
  set pattern ^[regsub -all {[^A-Za-z0-9_]} $name {\\&}]\$
  define_pdn_grid -name macro_$name -voltage_domains CORE -macro -instances [list $pattern] \
    -halo $macro_halo -grid_over_boundary
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  if {$width < 2 * $period} {
    set pitch [expr {$period / 6}]
    set spacing [expr {$pitch / 2 - $pair_width}]
  } else {
    set pitch $period
    set spacing [expr {2 * $pair_offset - $pair_width}]
  }
  add_pdn_stripe -grid macro_$name -layer M5 -width $pair_width -spacing $spacing -pitch $pitch \
    -offset [expr {fmod($offset, $pitch)}] -starts_with POWER
  add_pdn_connect -grid macro_$name -layers {M4 M5}
  add_pdn_connect -grid macro_$name -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 6
}
