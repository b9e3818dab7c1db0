# ----------------------------------------------------------------------------
# round2.tcl    Clock skew and sizing on the paths still late
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] common.tcl]

eco_load $eco_start
eco_summary before
set before [cell_snapshot]

# ----------------------------------------------------------------------------
# Rule
# ----------------------------------------------------------------------------

# Each edit is tried on one cell at a time, the worst end first, and kept
# only if it lowers the shortfall of the ends under the setup margin
# without lowering the worst setup slack or taking hold under its margin.
# First the clock buffer that drives only the registers of a late end goes
# to a slower flavour, so that they capture later. Then every cell on a
# late path is tried at the other sizes of its own flavour and of SLVT,
# which also reaches the cells that round 1 held back for hold.
set least_gain  0.1
set edit_passes 5

# This round may spend a sixth of the ECO's touch budget of 3%
set edit_limit [expr {int(0.005 * [standard_cell_count])}]

# The HB delay cells and the weak sizes stay barred, as in the flow
proc allowed_cell {name} {
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

proc slower_twin {master_name} {
  if {![regexp {^(.+)_ASAP7_75t_(L|SL)$} $master_name -> base flavour]} {
    return ""
  }
  return ${base}_ASAP7_75t_[dict get {SL L L R} $flavour]
}

proc other_sizes {master_name} {
  regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> flavour
  set sizes {}
  foreach cell [sta::find_equiv_cells [lindex [get_lib_cells */$master_name] 0]] {
    set name [get_name $cell]
    if {$name ne $master_name && ([string match *_ASAP7_75t_$flavour $name] || [string match *_ASAP7_75t_SL $name])
        && ![string match CK* $name] && [allowed_cell $name]} {
      lappend sizes $name
    }
  }
  return [lsort -unique $sizes]
}

# The buffer that drives the clock pin of a register, if every load of its
# net is a register clock pin
proc leaf_clock_buffer {register} {
  foreach pin [get_pins -of_objects $register] {
    if {![get_property $pin is_register_clock]} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set driver ""
    foreach net_pin [get_pins -of_objects $net] {
      if {[get_property $net_pin direction] eq "output"} {
        set driver [$net_pin instance]
      } elseif {![get_property $net_pin is_register_clock]} {
        return ""
      }
    }
    if {$driver ne "" && [get_property [get_lib_cells -of_objects $driver] is_buffer]} {
      return $driver
    }
  }
  return ""
}

# Shortfall of the ends under the setup margin, in ps
proc setup_shortfall {} {
  set total 0.0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                      -slack_max $::revision_setup_margin] {
    set total [expr {$total + $::revision_setup_margin - [get_property $path_end slack]}]
  }
  return $total
}

# Tries each master on the instance and keeps the best, or the old one
proc try_masters {inst masters} {
  set master_name [get_property $inst ref_name]
  set best $master_name
  set best_shortfall [setup_shortfall]
  set floor_setup [worst_setup]
  set floor_hold [expr {min([worst_hold], $::hold_margin)}]
  foreach candidate $masters {
    replace_cell $inst $candidate
    set shortfall [setup_shortfall]
    if {$shortfall < $best_shortfall - $::least_gain
        && [worst_setup] >= $floor_setup - 0.01 && [worst_hold] >= $floor_hold} {
      set best $candidate
      set best_shortfall $shortfall
    }
  }
  replace_cell $inst $best
  return [expr {$best ne $master_name}]
}

# ----------------------------------------------------------------------------
# Clock skew
# ----------------------------------------------------------------------------

# A slower clock buffer keeps its footprint, so these swaps are made before
# the routing session and leave every wire as it is
set skewed [dict create]
for {set pass 1} {$pass <= $edit_passes} {incr pass} {
  set kept 0
  set late_ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                   -slack_max $revision_setup_margin -sort_by_slack]
  foreach path_end $late_ends {
    set register [[get_property $path_end endpoint] instance]
    if {$register eq "NULL" || [dict size $skewed] >= $edit_limit} {
      continue
    }
    set buffer [leaf_clock_buffer $register]
    if {$buffer eq ""} {
      continue
    }
    set twin_name [slower_twin [get_property $buffer ref_name]]
    if {$twin_name ne "" && [try_masters $buffer [list $twin_name]]} {
      dict set skewed [get_full_name $buffer] $twin_name
      incr kept
    }
  }
  puts [format "ECO skew pass %d: %d late ends, %d clock buffers slower, worst setup %.2f ps, hold %.2f ps" \
          $pass [llength $late_ends] $kept [worst_setup] [worst_hold]]
  if {$kept == 0} {
    break
  }
}

# ----------------------------------------------------------------------------
# Sizing
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

set sized [dict create]
for {set pass 1} {$pass <= $edit_passes} {incr pass} {
  set kept 0
  set late_ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                   -slack_max $revision_setup_margin -sort_by_slack]
  foreach path_end $late_ends {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [dict size $skewed] + [dict size $sized] >= $edit_limit} {
        continue
      }
      set inst [$pin instance]
      set master_name [get_property $inst ref_name]
      if {![regexp {_ASAP7_75t_(R|L|SL)$} $master_name]
          || [get_property [get_lib_cells -of_objects $inst] is_sequential]} {
        continue
      }
      if {[try_masters $inst [other_sizes $master_name]]} {
        dict set sized [get_full_name $inst] [get_property $inst ref_name]
        incr kept
      }
    }
  }
  puts [format "ECO sizing pass %d: %d late ends, %d cells resized, worst setup %.2f ps, hold %.2f ps" \
          $pass [llength $late_ends] $kept [worst_setup] [worst_hold]]
  if {$kept == 0} {
    break
  }
}
puts "ECO slower clock buffers [dict size $skewed], resized cells [dict size $sized], limit $edit_limit"

# ----------------------------------------------------------------------------
# Placement and wires
# ----------------------------------------------------------------------------

# Resized cells are legalized and their nets routed again
set changed [changed_cells $before]
puts "ECO cells to place and route [llength $changed]"
place_and_route_changes $changed
filler_placement $filler_cells
global_connect
check_placement

write_changes $before $eco_results/changes.tsv
write_round
eco_summary after
require_hold
