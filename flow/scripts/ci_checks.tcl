# Placed design checks

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "ci_checks: FAIL $message"
  incr failures
}

# Read the constraints and keep every warning
# The team SDC is read again, not the flow's copy, because write_sdc drops
# whatever matched nothing.
puts "ci_checks: reading $::env(TEAM_SDC_FILE)"
set unmatched 0
if {[catch {tee -variable messages -quiet [list read_sdc $::env(TEAM_SDC_FILE)]} error]} {
  fail "constraints do not read: $error"
  set messages ""
  incr unmatched
}
foreach line [split $messages \n] {
  if {[regexp {not found|no valid objects|matched no|matches no} $line]} {
    fail "constraint matches nothing: $line"
    incr unmatched
  }
}
if {$unmatched == 0} {
  puts "ci_checks: ok   every constraint matches an object"
}

# Find unconstrained endpoints
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set text [sta::redirect_string_end]
set endpoints 0
foreach line [split $text \n] {
  if {[string trim $line] != "" && ![string match Warning* $line]} {
    if {$endpoints < 10} {
      fail "unconstrained endpoint [string trim $line]"
    }
    incr endpoints
  }
}
if {$endpoints == 0} {
  puts "ci_checks: ok   no unconstrained endpoint"
} elseif {$endpoints > 10} {
  fail "[expr {$endpoints - 10}] more unconstrained endpoints"
}

# Check macro placement
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set box [$inst getBBox]
  set core [$block getCoreArea]
  if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] is not fixed inside the core"
  }
  foreach other [$block getInsts] {
    if {$other == $inst || ![[$other getMaster] isBlock] || [$other getName] < [$inst getName]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros [$inst getName] and [$other getName] overlap"
    }
  }
}
puts "ci_checks: checked $macros macros"

# Check supply pins
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type == "POWER" || $type == "GROUND"} {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] != $type} {
        if {$open_pins < 10} {
          fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
        incr open_pins
      }
    }
  }
}
if {$open_pins == 0} {
  puts "ci_checks: ok   every supply pin is on its net"
}

# Check the grid itself
# Cells are not yet legalized on the rails, so only the grid's own shapes and
# the macro pins are traced.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning \
      -error_file $::env(REPORTS_DIR)/ci_power_grid_$net.rpt} message]} {
    fail "supply grid of $net: $message"
  } else {
    puts "ci_checks: ok   $net grid is connected"
  }
}

if {$failures > 0} {
  puts "ci_checks: $failures failed"
  exit 1
}
puts "ci_checks: all passed"
