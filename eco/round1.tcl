# ----------------------------------------------------------------------------
# round1.tcl    Threshold swaps on the late paths
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] common.tcl]

eco_load $eco_start
eco_summary before
set before [cell_snapshot]

# ----------------------------------------------------------------------------
# Rule
# ----------------------------------------------------------------------------

# Every cell on a path under the setup margin goes to its SLVT twin, the
# worst ends first, until no such path has a cell left to swap. Registers
# that launch or capture these paths are swapped too.
set swap_flavour SLVT
set swap_suffix  SL

# A swap also speeds the short paths through the cell at the fast corner.
# Cells with less hold slack than this at the pin are left to the sizing
# round, so that hold stays met.
set swap_hold_floor 15

# This round may spend two thirds of the ECO's touch budget of 3%
set swap_limit [expr {int(0.02 * [standard_cell_count])}]
set swap_passes 10

proc faster_twin {master_name suffix} {
  if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $master_name -> base flavour] || $flavour eq $suffix} {
    return ""
  }
  return ${base}_ASAP7_75t_$suffix
}

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

set db [ord::get_db]
set swapped [dict create]
set held [dict create]
set other_footprint [dict create]

# Output pins of the path's cells and the capturing register's data pin,
# where the swap shortens its setup time. Clock gates stay as they are,
# since they belong to the tree.
proc path_pins {path_end} {
  set pins {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      lappend pins $pin
    }
  }
  lappend pins [get_property $path_end endpoint]
  return $pins
}

for {set pass 1} {$pass <= $swap_passes && [dict size $swapped] < $swap_limit} {incr pass} {
  set late_ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                   -slack_max $revision_setup_margin -sort_by_slack]
  set swaps {}
  foreach path_end $late_ends {
    foreach pin [path_pins $path_end] {
      set inst [$pin instance]
      if {$inst eq "NULL"} {
        continue
      }
      set name [get_full_name $inst]
      if {[dict exists $swapped $name] || [dict exists $held $name]} {
        continue
      }
      set master_name [get_property $inst ref_name]
      set twin_name [faster_twin $master_name $swap_suffix]
      if {$twin_name eq "" || [string match ICG* $master_name] || [get_lib_cells -quiet */$twin_name] eq ""} {
        continue
      }
      if {![same_footprint [$db findMaster $master_name] [$db findMaster $twin_name]]} {
        dict set other_footprint $name $master_name
        continue
      }
      if {[get_property $pin slack_min] < $swap_hold_floor} {
        dict set held $name $master_name
        continue
      }
      dict set swapped $name $master_name
      lappend swaps $inst $twin_name
      if {[dict size $swapped] >= $swap_limit} {
        break
      }
    }
    if {[dict size $swapped] >= $swap_limit} {
      break
    }
  }
  if {[llength $swaps] == 0} {
    break
  }
  foreach {inst twin_name} $swaps {
    replace_cell $inst $twin_name
  }

  # Swaps on a path that now misses the hold margin are taken back. A
  # register swapped at both ends of a scan link is the usual case.
  set taken_back 0
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                      -slack_max $hold_margin] {
    foreach pin [concat [get_property $path_end startpoint] [path_pins $path_end]] {
      set inst [$pin instance]
      if {$inst eq "NULL"} {
        continue
      }
      set name [get_full_name $inst]
      if {[dict exists $swapped $name] && [lsearch -exact $swaps $inst] >= 0} {
        replace_cell $inst [dict get $swapped $name]
        dict set held $name [dict get $swapped $name]
        dict unset swapped $name
        incr taken_back
      }
    }
  }
  puts [format "ECO pass %d: %d late ends, %d cells to %s, %d taken back for hold, worst setup %.2f ps" \
          $pass [llength $late_ends] [expr {[llength $swaps] / 2 - $taken_back}] $swap_flavour $taken_back \
          [worst_setup]]
}

puts "ECO swaps [dict size $swapped], held for hold [dict size $held], other footprint [dict size $other_footprint],\
  limit $swap_limit"

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------

# Each swap keeps its cell's footprint, so no cell moves and no wire is
# touched. The check below stops the round if that ever fails.
set changed [changed_cells $before]
if {[llength $changed] != 0} {
  error "[llength $changed] cells need new wires after threshold swaps"
}

write_changes $before $eco_results/changes.tsv
write_round
eco_summary after
require_hold
