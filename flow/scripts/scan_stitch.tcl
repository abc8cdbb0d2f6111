# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trace a clock pin to its source
# Clock gates and buffers are passed, so flops behind unit clock gates share
# their domain's root, and only flops of one root share a chain. Roots are kept
# by net, because a clock net has thousands of pins to search.
array unset ::scan_clock_roots
proc clock_root {iterm} {
  set first_net [$iterm getNet]
  if {$first_net == "NULL"} {
    return "none"
  }
  if {[info exists ::scan_clock_roots($first_net)]} {
    return $::scan_clock_roots($first_net)
  }
  set root "deep"
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      set root "none"
      break
    }
    set driver "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
        break
      }
    }
    if {$driver == "NULL"} {
      set root [$net getName]
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      set root [$inst getName]
      break
    }
  }
  set ::scan_clock_roots($first_net) $root
  return $root
}

# Collect the scan flops by clock root
array unset domain_flops
set flop_count 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend domain_flops([clock_root [$inst findITerm CLK]]) $inst
    incr flop_count
  }
}
if {$flop_count == 0} {
  utl::error FLW 930 "no scan flops to stitch"
}

# Share the chains among the domains
set scan_inputs {}
set scan_outputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit]} {
    lappend scan_inputs [list $bit $bterm]
  } elseif {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> bit]} {
    lappend scan_outputs [list $bit $bterm]
  }
}
set chain_count [llength $scan_inputs]
if {$chain_count == 0 || $chain_count != [llength $scan_outputs]} {
  utl::error FLW 931 "scan_in and scan_out ports do not pair up"
}
set scan_inputs [lsort -integer -index 0 $scan_inputs]
set scan_outputs [lsort -integer -index 0 $scan_outputs]
set domains [lsort [array names domain_flops]]
if {[llength $domains] > $chain_count} {
  utl::error FLW 932 "[llength $domains] clock domains for $chain_count chains"
}

# Give the largest domain whatever chains the smaller ones leave
set by_size {}
foreach domain $domains {
  lappend by_size [list $domain [llength $domain_flops($domain)]]
}
set by_size [lsort -integer -index 1 $by_size]
array unset domain_chains
set chains_left $chain_count
foreach item [lrange $by_size 0 end-1] {
  lassign $item domain size
  set domain_chains($domain) [expr {max(1, round(double($chain_count) * $size / $flop_count))}]
  incr chains_left -$domain_chains($domain)
}
set domain_chains([lindex $by_size end 0]) $chains_left
if {$chains_left < 1} {
  utl::error FLW 933 "too many small clock domains for $chain_count chains"
}

# Order a domain's flops along a serpentine
# The flops are cut into as many vertical strips as the domain has chains, and
# each strip is walked in bands of 10 um, alternating direction.
proc serpentine {flops strips} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set points {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend points [list $inst $x $y]
  }
  set points [lsort -integer -index 1 $points]
  set per_strip [expr {int(ceil(double([llength $points]) / $strips))}]
  set orders {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members [lrange $points [expr {$strip * $per_strip}] [expr {($strip + 1) * $per_strip - 1}]]
    set keyed {}
    foreach point $members {
      lassign $point inst x y
      set band [expr {$y / (10 * $dbu)}]
      set along [expr {$band % 2 ? -$x : $x}]
      lappend keyed [list $inst $band $along]
    }
    set order {}
    foreach item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
      lappend order [lindex $item 0]
    }
    lappend orders $order
  }
  return $orders
}

# Stitch each chain
# A chain must not end on a synchronizer stage, so the last flop whose name has
# no "sync" moves to the end of its chain.
set chain 0
set longest 0
foreach domain $domains {
  foreach order [serpentine $domain_flops($domain) $domain_chains($domain)] {
    set i [expr {[llength $order] - 1}]
    while {$i > 0 && [string match -nocase *sync* [[lindex $order $i] getName]]} {
      incr i -1
    }
    set flop [lindex $order $i]
    set order [lreplace $order $i $i]
    lappend order $flop

    # Connect scan input, flops and scan output
    set input_bterm [lindex $scan_inputs $chain 1]
    set previous [$input_bterm getNet]
    if {$previous == "NULL"} {
      set previous [odb::dbNet_create $block [$input_bterm getName]]
      $input_bterm connect $previous
    }
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous == "NULL"} {
        set previous [odb::dbNet_create $block [$inst getName]_scan_out]
        [$inst findITerm QN] connect $previous
      }
    }
    set output_bterm [lindex $scan_outputs $chain 1]
    set old_net [$output_bterm getNet]
    $output_bterm disconnect
    $output_bterm connect $previous
    if {$old_net != "NULL" && [llength [$old_net getBTerms]] == 0} {
      set loads 0
      foreach term [$old_net getITerms] {
        if {![$term isOutputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach term [$old_net getITerms] {
          odb::dbInst_destroy [$term getInst]
        }
        odb::dbNet_destroy $old_net
      }
    }
    puts [format "scan: chain %2d in domain %s has %d flops" $chain $domain [llength $order]]
    set longest [expr {max($longest, [llength $order])}]
    incr chain
  }
}
puts "scan: $flop_count flops in $chain chains, the longest of $longest"
