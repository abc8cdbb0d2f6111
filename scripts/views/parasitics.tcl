# Parasitics of one corner

source [file join [file dirname [info script]] common.tcl]
set corner $::env(VIEWS_CORNER)
set output $::env(VIEWS_OUTPUT)

if {$::env(VIEWS_PARASITICS) ni {extracted placement}} {
  views_fail "VIEWS_PARASITICS must be extracted or placement, not $::env(VIEWS_PARASITICS)"
}

read_db $::env(VIEWS_DB)
views_note "database read"

# Extract the routed wires
# ASAP7 ships one set of extraction rules, so the three corners' files hold
# the same figures unless VIEWS_RCX_RULES_<corner> names another set.
if {$::env(VIEWS_PARASITICS) eq "extracted"} {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
  write_spef $output
  if {![file exists $output] || [catch {exec grep -m 1 -c {^\*D_NET} $output}]} {
    views_fail "extraction wrote no net to $output; is the database routed?"
  }
  views_note "SPEF at $corner extracted with [file tail $::env(VIEWS_RCX_RULES)] to $output"
  exit 0
}

# Estimate the wires of an unrouted database
puts "views: WARNING: VIEWS_PARASITICS is $::env(VIEWS_PARASITICS), so the $corner SPEF is estimated from placement, for a test of the view scripts only"
views_read_liberty $::env(VIEWS_LIBERTY)
source $::env(VIEWS_LAYER_RC)
estimate_parasitics -placement -spef_file $output
views_note "SPEF at $corner estimated from placement to $output"
