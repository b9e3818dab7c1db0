# ----------------------------------------------------------------------------
# scan_stitch.tcl    Scan chains stitched by location, one domain each
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# Follows a clock net back through clock gates, buffers and inverters to its port
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set upstream ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
          set upstream [$input getNet]
        }
      }
    }
    if {$upstream eq "" || $upstream eq "NULL"} {
      return ""
    }
    set net $upstream
  }
  return ""
}

# ----------------------------------------------------------------------------
# Flip-flops by clock domain
# ----------------------------------------------------------------------------

set domain_flops [dict create]
foreach {clock count} $scan_chains {
  dict set domain_flops $clock {}
}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set clock [clock_port $clock_net]
  if {![dict exists $domain_flops $clock]} {
    error "scan flip-flop [$inst getName] is clocked from '$clock', which has no chain"
  }
  lassign [$inst getLocation] x y
  dict lappend domain_flops $clock [list $inst $x $y]
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Each chain takes a strip of equal flip-flop count. It climbs the strip's west
# half and comes back down the east half, so both ends lie near the south pins.
set band [expr {int(2.7 * $dbu)}]
proc serpentine {flops band descending} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    if {$descending} {
      set row [expr {-$row}]
    }
    set sweep [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list $row $sweep $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

set chains {}
foreach {clock count} $scan_chains {
  set flops [lsort -integer -index 1 [dict get $domain_flops $clock]]
  set total [llength $flops]
  if {$total < $count} {
    error "clock $clock has $total scan flip-flops for $count chains"
  }
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last  [expr {($chain + 1) * $total / $count - 1}]
    set strip [lrange $flops $first $last]
    set half  [expr {[llength $strip] / 2}]
    set order [concat \
      [serpentine [lrange $strip 0 [expr {$half - 1}]] $band 0] \
      [serpentine [lrange $strip $half end] $band 1]]

    # Falling-edge flip-flops lead, so that no bit is lost between the edges
    set falling {}
    set rising {}
    foreach inst $order {
      if {[string match SDFL* [[$inst getMaster] getName]]} {
        lappend falling $inst
      } else {
        lappend rising $inst
      }
    }
    lappend chains [list $clock [concat $falling $rising]]
  }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# Place just inside the core next to a port's pin
proc port_location {name} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2000)}]
  return [list $x $y]
}

set buffer_master [$db findMaster $port_buffer_cell]
set report [open $results_dir/scan_chains.txt w]
puts $report [format "%-6s %-9s %7s  %s" chain clock length "first and last flip-flop"]
set index 0
foreach chain $chains {
  lassign $chain clock order
  set scan_in_net [[$block findBTerm "$scan_in_port\[$index\]"] getNet]
  set scan_out_net [[$block findBTerm "$scan_out_port\[$index\]"] getNet]

  # The scan input gets a buffer beside its pin, as every port does
  set previous ""
  foreach iterm [$scan_in_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "A" && [[$iterm getInst] findITerm Y] ne "NULL"} {
      set previous [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {$previous eq ""} {
    set input_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer$index"]
    set previous [odb::dbNet_create $block "scan_in_buffered$index"]
    [$input_buffer findITerm A] connect $scan_in_net
    [$input_buffer findITerm Y] connect $previous
    $input_buffer setLocation {*}[port_location "$scan_in_port\[$index\]"]
    $input_buffer setPlacementStatus PLACED
  }

  # Each flip-flop keeps its chain and place in it, for the reorder behind the tree
  set position 0
  foreach inst $order {
    odb::dbIntProperty_create $inst scan_chain $index
    odb::dbIntProperty_create $inst scan_position $position
    incr position
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${index}_[llength $order]_[$inst getId]"]
      $output connect $previous
    }
  }

  # The tied-off scan output now takes the chain's last bit, through a buffer
  set driver ""
  foreach iterm [$scan_out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [[$driver getInst] findITerm A] ne "NULL"
      && [llength [[$driver getInst] getITerms]] <= 4} {
    set buffer [$driver getInst]
    set tied [[$buffer findITerm A] getNet]
    [$buffer findITerm A] connect $previous

    # Buffers that carried the tie-off and now drive nothing go
    while {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
      set source [[lindex [$tied getITerms] 0] getInst]
      if {[$source findITerm A] eq "NULL"} {
        break
      }
      set upstream [[$source findITerm A] getNet]
      odb::dbInst_destroy $source
      odb::dbNet_destroy $tied
      set tied $upstream
    }
  } else {
    if {$driver ne ""} {
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $scan_out_net
  }
  $buffer setLocation {*}[port_location "$scan_out_port\[$index\]"]
  $buffer setPlacementStatus PLACED

  puts $report [format "%-6d %-9s %7d  %s %s" $index $clock [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  incr index
}
close $report

# Tie cells left without loads go
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}

# The new buffers take their supplies
global_connect

puts "Scan stitch       $index chains, see scan_chains.txt"
