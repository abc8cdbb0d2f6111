# Final netlist

source [file join [file dirname [info script]] common.tcl]

read_db $::env(VIEWS_DB)
views_note "database read"

# Leave out taps, fillers and decaps, which have no signal pin
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        incr signal_pins
      }
    }
    if {!$signal_pins} {
      lappend physical [$master getName]
    }
  }
}
set left_out 0
foreach instance [[ord::get_db_block] getInsts] {
  if {[[$instance getMaster] getName] in $physical} {
    incr left_out
  }
}

write_verilog -remove_cells $physical $::env(VIEWS_OUTPUT)
views_note "netlist written to $::env(VIEWS_OUTPUT), [llength [[ord::get_db_block] getInsts]] instances less $left_out without a signal pin"
