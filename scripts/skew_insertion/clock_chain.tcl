# Late register for the skew self-test

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SKEW_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Pick a core register
# The first scheduler register by name, so that every run delays the same one.
set victim ""
foreach name [lsort [lmap inst [$block getInsts] {$inst getName}]] {
  if {[string match u_sched.* $name]} {
    set inst [$block findInst $name]
    if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"} {
      set victim $inst
      break
    }
  }
}
if {$victim eq ""} {
  error "skew_selftest: no scheduler register found"
}
set pin "[$victim getName]/CLK"
puts "skew_selftest: delaying $pin"

# Chain buffers onto its clock pin
# Each buffer goes between the clock net and the pin, so the chain grows
# toward the register.
set location [lmap value [$victim getLocation] {expr {double($value) / $dbu}}]
for {set i 1} {$i <= $::env(SKEW_CHAIN)} {incr i} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin] -location $location \
    -buffer_name skew_selftest -net_name skew_selftest
}
puts "skew_selftest: $::env(SKEW_CHAIN) buffers of BUFx2_ASAP7_75t_R ahead of $pin"

# Write the copy
write_db $::env(SKEW_COPY)
set out [open $::env(SKEW_COPY).victim w]
puts $out $pin
close $out
puts "skew_selftest: wrote $::env(SKEW_COPY)"
