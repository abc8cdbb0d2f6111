# Timing model of one mode at one corner

source [file join [file dirname [info script]] common.tcl]
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set output $::env(VIEWS_OUTPUT)

# Load one corner
# With several corners loaded, write_timing_model gives every view the slow
# corner's clock-to-output delays.
views_read_liberty $::env(VIEWS_LIBERTY)
read_db $::env(VIEWS_DB)
views_note "database and $corner Liberty read"

# Read the constraints, then the parasitics
# The SDC copy has no set_driving_cell, since write_timing_model would count
# the clock port's driver into every arc. The SPEF is read after the SDC's
# loads, which are otherwise timed wrongly until it is read again.
set ::clock_tree_built $::env(VIEWS_CLOCK_TREE)
read_sdc $::env(VIEWS_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
read_spef $::env(VIEWS_SPEF)
views_note "constraints and $corner SPEF read"

# Write the model
write_timing_model -library_name tigress_pb_${mode}_${corner} -cell_name tigress_pb $output.tool
views_note "write_timing_model done"

# Find the worst path from a register to an output
set registers [all_registers -clock_pins]
set path_end [lindex [find_timing_paths -from $registers -to [all_outputs] -path_delay max -sort_by_slack] 0]
if {$path_end eq ""} {
  views_fail "no path from a register to an output is timed"
}
set port_name [get_full_name [get_property $path_end endpoint]]
set port [get_ports $port_name]
set clock [get_property $path_end startpoint_clock]
set clock_port [get_full_name [get_property $clock sources]]
set load_ff [expr {1e15 * [sta::port_ext_pin_cap $port max]}]

# Take the port's latest arrivals from the report
proc latest_arrival {edge port} {
  set path_end [find_timing_paths -from $::registers -${edge}_to $port -path_delay max]
  return [get_property [lindex [get_property $path_end points] end] arrival]
}
foreach edge {rise fall} {
  set derated($edge) [latest_arrival $edge $port]
}
unset_timing_derate
foreach edge {rise fall} {
  set report($edge) [latest_arrival $edge $port]
}

# Read the same arc from the model
# Each clock-to-output table is indexed by the load alone; edges of both
# clock senses are taken, and the larger figure counts.
proc model_tables {library port_name clock_port} {
  set channel [open $library]
  set depth 0
  set pin_depth -1
  set related ""
  set kind ""
  set table ""
  set tables {}
  while {[gets $channel line] >= 0} {
    if {$pin_depth < 0 && [string trim $line] eq "pin(\"$port_name\") \{"} {
      set pin_depth $depth
    } elseif {$pin_depth >= 0} {
      regexp {related_pin : "([^"]+)"} $line -> related
      regexp {timing_type : (\S+);} $line -> kind
      regexp {^\s*(cell_rise|cell_fall)\(} $line -> table
      if {$table ne "" && [regexp {index_1\("([^"]+)"\)} $line -> index]} {
        set indices [split [string map {" " ""} $index] ,]
      }
      if {$table ne "" && [regexp {values\("([^"]+)"\)} $line -> values]} {
        if {$related eq $clock_port && $kind in {rising_edge falling_edge}} {
          if {![info exists indices]} {
            set indices {0}
          }
          dict lappend tables $table [list $indices [split [string map {" " ""} $values] ,]]
        }
        set table ""
        unset -nocomplain indices
      }
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$pin_depth >= 0 && $depth <= $pin_depth} {
      break
    }
  }
  close $channel
  return $tables
}

# Interpolate a table at a load, linearly, and beyond its ends as well
proc table_value {table load} {
  lassign $table indices values
  if {[llength $indices] == 1} {
    return [lindex $values 0]
  }
  set i 0
  while {$i < [llength $indices] - 2 && $load > [lindex $indices [expr {$i + 1}]]} {
    incr i
  }
  set x0 [lindex $indices $i]
  set x1 [lindex $indices [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($load - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
}

set tables [model_tables $output.tool $port_name $clock_port]
if {![dict exists $tables cell_rise] || ![dict exists $tables cell_fall]} {
  views_fail "the model has no clock-to-output arc from $clock_port to $port_name"
}

# Compare model and report
# The model carries none of the SDC's derates, so it is compared with the
# report once the derates are removed. The tolerance covers the model's linear
# interpolation between its load points.
set tolerance_ps $::env(VIEWS_ARC_TOLERANCE_PS)
set tolerance_pct $::env(VIEWS_ARC_TOLERANCE_PCT)
set misses 0
foreach edge {rise fall} {
  set model 0
  foreach table [dict get $tables cell_$edge] {
    set model [expr {max($model, [table_value $table $load_ff])}]
  }
  set allowed [expr {max($tolerance_ps, $tolerance_pct / 100.0 * $report($edge))}]
  set difference [expr {$model - $report($edge)}]
  set verdict [expr {abs($difference) <= $allowed ? "within" : "OUTSIDE"}]
  puts [format "views: arc %s %s -> %s %s at %.2f fF: model %.2f ps, report %.2f ps (%.2f ps derated), difference %.2f ps, %s %.2f ps" \
    $mode/$corner $clock_port $port_name $edge $load_ff $model $report($edge) $derated($edge) $difference $verdict $allowed]
  if {$verdict ne "within"} {
    incr misses
  }
}
if {$misses} {
  views_fail "the model's $clock_port to $port_name arc differs from the report by more than the tolerance"
}

# Write the model with its header and supply pins
# write_timing_model writes VDD and VSS as signal inputs, so the copy turns
# them into supply pins at the library's nominal voltage. The first line of
# the SDC copy says how it differs from the mode's SDC.
set channel [open $::env(VIEWS_SDC)]
set constraints [string trimleft [gets $channel] "# "]
close $channel
set input [open $output.tool]
set result [open $output.partial w]
puts $result [join [list \
  "/* tigress_pb timing model, mode $mode, corner $corner, generated by 'make views' (scripts/views/timing_model.tcl)" \
  "   with write_timing_model; do not edit. It was timed with only the $corner libraries loaded, with" \
  "   [views_parasitics_source $corner]." \
  "   Constraints: $constraints." \
  "   The arcs carry none of the SDC's derates, and each clock-to-output arc is the latest arrival at its port." \
  "   VDD and VSS are supply pins here, where write_timing_model gives them as inputs. */" \
  ] \n]

# Copy the tool's file, with supply pins and voltages
set supply_pins 0
set pin ""
set outputs {}
set clocked {}
while {[gets $input line] >= 0} {
  if {[regexp {^(\s*)pin\("(VDD|VSS)"\) \{$} $line -> indent supply]} {
    while {[gets $input line] >= 0 && [string trim $line] ne "\}"} {}
    puts $result "${indent}pg_pin(\"$supply\") \{"
    puts $result "${indent}  voltage_name : \"$supply\";"
    puts $result "${indent}  pg_type : [expr {$supply eq "VDD" ? "primary_power" : "primary_ground"}];"
    puts $result "${indent}\}"
    incr supply_pins
    continue
  }
  puts $result $line
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {[regexp {^\s*bus\(} $line]} {
    set pin ""
  }
  if {$pin ne "" && [regexp {^\s*direction : output;} $line]} {
    lappend outputs $pin
  }
  if {[regexp {timing_type : (rising_edge|falling_edge);} $line]} {
    dict set clocked $pin 1
  }
  if {[regexp {^\s*nom_voltage\s*:\s*([0-9.]+);} $line -> voltage]} {
    puts $result "  voltage_map(VDD, $voltage);"
    puts $result "  voltage_map(VSS, 0.0);"
  }
}
close $input
close $result
if {$supply_pins != 2} {
  views_fail "the model has $supply_pins of the two supply pins"
}

# List the outputs without a clock arc
set unclocked {}
foreach name $outputs {
  if {![dict exists $clocked $name]} {
    lappend unclocked $name
  }
}
puts "views: [llength $unclocked] of [llength $outputs] outputs have no clock arc: [lrange $unclocked 0 15]"

# Read the model back in a fresh timer
# This session already holds the library that write_timing_model made.
set probe [open $output.read.tcl w]
puts $probe "read_liberty $output.partial"
puts $probe "puts \"cells \[llength \[get_lib_cells -quiet tigress_pb_${mode}_${corner}/tigress_pb\]\]\""
close $probe
set answer [exec sta -no_init -no_splash -exit $output.read.tcl 2>@1]
file delete $output.read.tcl
if {![string match "*cells 1*" $answer]} {
  views_fail "the written model does not read back as tigress_pb_${mode}_${corner}/tigress_pb: $answer"
}
puts "views: the written model reads back in sta"
file rename -force $output.partial $output
file delete $output.tool
views_note "model written to $output"
