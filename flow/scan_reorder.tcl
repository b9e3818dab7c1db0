# ----------------------------------------------------------------------------
# scan_reorder.tcl    Chain order regrouped by clock leaf after the tree
# ----------------------------------------------------------------------------

# Each chain keeps its flip-flops, ports and ends. Within it, the flip-flops
# of one leaf clock net are brought together in their placed order, so that
# most shift paths see no skew and need no hold buffers.

set block [ord::get_db_block]

set members [dict create]
foreach inst [$block getInsts] {
  set chain [odb::dbIntProperty_find $inst scan_chain]
  if {$chain eq "NULL"} {
    continue
  }
  set position [[odb::dbIntProperty_find $inst scan_position] getValue]
  dict lappend members [$chain getValue] [list $position $inst]
}

set hops_before 0
set hops_after 0
foreach index [lsort -integer [dict keys $members]] {
  set order {}
  foreach item [lsort -integer -index 0 [dict get $members $index]] {
    lappend order [lindex $item 1]
  }

  # Leaf groups in the order of their first member
  set groups [dict create]
  set previous_leaf ""
  foreach inst $order {
    set leaf [[$inst findITerm CLK] getNet]
    dict lappend groups $leaf $inst
    if {$leaf ne $previous_leaf} {
      incr hops_before
    }
    set previous_leaf $leaf
  }
  set new_order {}
  dict for {leaf group} $groups {
    set new_order [concat $new_order $group]
    incr hops_after
  }

  # The chain's input net and the buffer that takes its last bit stay
  set first_input [[[lindex $order 0] findITerm SI] getNet]
  set last_output [[[lindex $order end] findITerm QN] getNet]
  set out_buffer ""
  set net [[$block findBTerm "$scan_out_port\[$index\]"] getNet]
  for {set depth 0} {$depth < 16 && $out_buffer eq ""} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      break
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq $last_output} {
      set out_buffer $driver
    }
  }
  if {$out_buffer eq ""} {
    error "chain $index: no buffer takes the last bit to its scan output"
  }

  set previous $first_input
  set position 0
  foreach inst $new_order {
    [$inst findITerm SI] connect $previous
    [odb::dbIntProperty_find $inst scan_position] setValue $position
    incr position
    set previous [[$inst findITerm QN] getNet]
  }
  [$out_buffer findITerm A] connect $previous
}

puts "Scan reorder      $hops_before leaf changes along the chains before, $hops_after after"
