# View session helpers

set views_start [clock seconds]

# Print progress with the session's elapsed time
proc views_note {text} {
  puts [format "views: %s (%d s)" $text [expr {[clock seconds] - $::views_start}]]
}

# Stop the session with a message
proc views_fail {text} {
  puts "views: FAILED: $text"
  exit 1
}

# Read the Liberty files listed in a file, for one corner or for the only one
proc views_read_liberty {list_file {corner ""}} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  set channel [open $list_file]
  set files [split [string trim [read $channel]]]
  close $channel
  if {![llength $files]} {
    views_fail "$list_file lists no Liberty file"
  }
  foreach file $files {
    if {$corner eq ""} {
      read_liberty $file
    } else {
      read_liberty -corner $corner $file
    }
  }
}

# Write a view as its header lines followed by the tool's file
proc views_write {path header_lines body_file} {
  set output [open $path.partial w]
  puts $output [join $header_lines \n]
  set input [open $body_file]
  fcopy $input $output
  close $input
  close $output
  file rename -force $path.partial $path
  file delete $body_file
}

# Say where the parasitics come from, for headers
proc views_parasitics_source {corner} {
  if {$::env(VIEWS_PARASITICS) eq "extracted"} {
    return "the final database's parasitics, extracted with the $corner rules"
  }
  return "parasitics estimated from placement, so a test build that is not for hand-off"
}
