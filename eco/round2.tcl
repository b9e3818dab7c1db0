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
# without lowering the worst setup slack, taking hold under its margin or
# taking a port register's clock out of its bound (both below).
# First a clock gate whose enable ends a late path goes to the SLVT
# flavour of its own size, which sets up in less time; round 1 leaves
# gates alone, since they belong to the tree. The SLVT gate also passes
# the clock sooner, so the buffer at the root of its branch is tried at
# its slower flavour with it, which gives the registers behind the gate
# back their capture time. Then the clock buffer that drives only the
# registers of a late end is tried at a slower flavour and at the smaller
# sizes of its own flavour, and the one or two buffers above it, where
# their nets drive at most four clock buffers or register clock pins, at
# a slower flavour, so that a small group of registers captures later.
# A register that shares its clock buffer with others gets a buffer of
# its own on its clock pin instead, the fastest of delay_buffer_cells that
# serves, if the paths that it launches have the slack to give. Then every
# cell on a late path is tried at the other sizes of its own flavour and
# of SLVT, which also reaches the cells that round 1 held back for hold.
#
# Hold: an edit may not take the ends whose setup slack is under
# hold_repair_room below the hold margin (or below where they were), and
# no end below zero. Ends with more setup slack than that are left to the
# hold repair of round 3, which has room there for delay.
#
# Port registers: the port budgets count from one clock arrival, and the
# specification holds the registers on port paths to 5% of the period
# about their mean arrival. Here a port register is one that a path from
# an input port reaches or that launches a path to an output port, and no
# clock edit may take one further from its clock's mean than
# port_skew_share of the period (or further out than it was), on the late
# arrivals at the slow corner. At 800 ps the bound is 38.4 ps, 1.6 ps
# under the limit.
set least_gain  0.1
set edit_passes 5
set port_skew_share 0.048
set clock_levels_up 2
set hold_repair_room [expr {0.25 * $::env(CORE_CLK_PERIOD_PS)}]

# Buffers for a register's own clock, from the least delay to the most
set delay_buffer_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}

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

# Clock pins of the port registers of each clock, as a dict from the
# clock's name
proc port_register_clock_pins {} {
  set pins [dict create]
  foreach port [get_ports -filter "direction == output"] {
    foreach pin [get_fanin -to $port -startpoints_only] {
      if {![catch {get_property $pin is_register_clock} is_clock] && $is_clock} {
        dict set pins [get_full_name $pin] 1
      }
    }
  }
  foreach port [get_ports -filter "direction == input"] {
    if {[llength [get_clocks -quiet [get_full_name $port]]] > 0} {
      continue
    }
    foreach pin [get_fanout -from $port -endpoints_only] {
      if {[catch {$pin instance} inst] || $inst eq "NULL"
          || [catch {get_lib_cells -of_objects $inst} cell] || $cell eq ""
          || ![get_property $cell is_sequential]} {
        continue
      }
      set clock_pin [register_clock_pin $inst]
      if {$clock_pin ne ""} {
        dict set pins [get_full_name $clock_pin] 1
      }
    }
  }
  set by_clock [dict create]
  foreach name [dict keys $pins] {
    set pin [get_pins $name]
    set clock [lindex [get_property $pin clocks] 0]
    if {$clock ne ""} {
      dict lappend by_clock [get_full_name $clock] $pin
    }
  }
  return $by_clock
}

# Largest distance of a port register's late clock arrival from its
# clock's mean, as a share of the clock's period
proc port_skew {} {
  set worst 0.0
  dict for {clock pins} $::port_clock_pins {
    set period [get_property [get_clocks $clock] period]
    set total 0.0
    set arrivals {}
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      lappend arrivals $arrival
      set total [expr {$total + $arrival}]
    }
    set mean [expr {$total / [llength $arrivals]}]
    foreach arrival $arrivals {
      set worst [expr {max($worst, abs($arrival - $mean) / $period)}]
    }
  }
  return $worst
}

# A clock edit keeps the port registers within the bound, or no further
# out than before it
proc port_skew_kept {floor} {
  return [expr {[port_skew] <= max($::port_skew_share, $floor) + 1e-5}]
}

# The buffers above a leaf clock buffer, up to levels of them, while each
# one's net drives at most four loads, all clock buffers or register clock
# pins
proc upper_clock_buffers {buffer levels} {
  set found {}
  set current $buffer
  for {set level 0} {$level < $levels} {incr level} {
    set input [get_pins -of_objects $current -filter "direction == input"]
    if {[llength $input] != 1} {
      break
    }
    set net [get_nets -of_objects $input]
    set driver ""
    set loads 0
    set clean 1
    foreach pin [get_pins -of_objects $net] {
      set inst [$pin instance]
      if {[get_property $pin direction] eq "output"} {
        set driver $inst
      } elseif {[get_property $pin is_register_clock]} {
        incr loads
      } elseif {[get_property [get_lib_cells -of_objects $inst] is_buffer]} {
        incr loads
      } else {
        set clean 0
      }
    }
    if {$driver eq "" || !$clean || $loads > 4
        || ![get_property [get_lib_cells -of_objects $driver] is_buffer]} {
      break
    }
    lappend found $driver
    set current $driver
  }
  return $found
}

# Worst hold slack at the fast corner over the ends whose setup slack at
# the slow corner is under hold_repair_room, or the hold margin if none is
# under it
proc tight_hold {} {
  set worst $::hold_margin
  foreach path_end [find_timing_paths -scenes fast -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                      -slack_max $::hold_margin] {
    set hold [get_property $path_end slack]
    if {$hold >= $worst} {
      continue
    }
    set room 1e9
    foreach setup_end [find_timing_paths -scenes slow -path_delay max -to [get_property $path_end endpoint] \
                         -group_path_count 1 -endpoint_path_count 1] {
      set room [get_property $setup_end slack]
    }
    if {$room < $::hold_repair_room} {
      set worst $hold
    }
  }
  return $worst
}

# The hold bars of an edit: the tight ends keep their floor and no end
# goes under zero, or under where it was
proc hold_kept {floor_tight floor_all} {
  return [expr {[worst_hold] >= $floor_all && [tight_hold] >= $floor_tight}]
}

# The smaller sizes of a cell's own flavour
proc smaller_sizes {master_name} {
  regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> flavour
  set cell [lindex [get_lib_cells */$master_name] 0]
  set area [get_property $cell area]
  set sizes {}
  foreach other [sta::find_equiv_cells $cell] {
    set name [get_name $other]
    if {[string match *_ASAP7_75t_$flavour $name] && [allowed_cell $name]
        && [get_property $other area] < $area - 1e-6} {
      lappend sizes $name
    }
  }
  return [lsort -unique $sizes]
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

proc gate_twin {master_name} {
  if {![regexp {^(ICG.+)_ASAP7_75t_(R|L)$} $master_name -> base]} {
    return ""
  }
  return ${base}_ASAP7_75t_SL
}

# The buffer that the gate's output drives alone, or ""
proc gated_root_buffer {gate} {
  set loads {}
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]] {
    if {[get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  if {[llength $loads] != 1} {
    return ""
  }
  set root [[lindex $loads 0] instance]
  if {![get_property [get_lib_cells -of_objects $root] is_buffer]} {
    return ""
  }
  return $root
}

# Tries each set of {instance master} pairs and keeps the best, or none,
# under the same bars as try_masters. Returns the set kept, or {}.
proc try_edit_sets {edit_sets} {
  set best {}
  set best_shortfall [setup_shortfall]
  set floor_setup [worst_setup]
  set floor_hold [expr {min([tight_hold], $::hold_margin)}]
  set floor_all [expr {min([worst_hold], 0.0)}]
  set floor_skew [port_skew]
  foreach edits $edit_sets {
    set undo {}
    foreach {inst master_name} $edits {
      lappend undo $inst [get_property $inst ref_name]
      replace_cell $inst $master_name
    }
    set shortfall [setup_shortfall]
    if {$shortfall < $best_shortfall - $::least_gain
        && [worst_setup] >= $floor_setup - 0.01 && [hold_kept $floor_hold $floor_all]
        && [port_skew_kept $floor_skew]} {
      set best $edits
      set best_shortfall $shortfall
    }
    foreach {inst master_name} $undo {
      replace_cell $inst $master_name
    }
  }
  foreach {inst master_name} $best {
    replace_cell $inst $master_name
  }
  return $best
}

# The clock pin of a register, or ""
proc register_clock_pin {register} {
  foreach pin [get_pins -of_objects $register] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

# Tries each buffer cell on the register's clock pin, placed on the
# register, and keeps the first that meets the setup margin at the
# register, else the one that lowers the shortfall most, under the same
# bars as try_masters. Returns the new buffer's name, or "".
proc try_clock_delay {register cells} {
  set clock_pin [register_clock_pin $register]
  if {$clock_pin eq ""} {
    return ""
  }
  set location [[[ord::get_db_block] findInst [get_full_name $register]] getLocation]
  set location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]]
  set best ""
  set best_shortfall [setup_shortfall]
  set floor_setup [worst_setup]
  set floor_hold [expr {min([tight_hold], $::hold_margin)}]
  set floor_all [expr {min([worst_hold], 0.0)}]
  set floor_skew [port_skew]
  foreach cell $cells {
    set buffer [insert_buffer -buffer_cell $cell -load_pins [list $clock_pin] -location $location \
                  -buffer_name eco_clock_delay -net_name eco_clock_delay_net]
    set shortfall [setup_shortfall]
    set kept [expr {$shortfall < $best_shortfall - $::least_gain
                    && [worst_setup] >= $floor_setup - 0.01 && [hold_kept $floor_hold $floor_all]
                    && [port_skew_kept $floor_skew]}]
    set name [get_full_name $buffer]
    if {$name eq "" || [llength [get_cells -quiet $name]] != 1} {
      error "no buffer to take back on [get_full_name $clock_pin]"
    }
    remove_buffers [list $name]
    if {$kept} {
      set best $cell
      set best_shortfall $shortfall
      if {[register_end_slack $register] >= $::revision_setup_margin} {
        break
      }
    }
  }
  if {$best eq ""} {
    return ""
  }
  set buffer [insert_buffer -buffer_cell $best -load_pins [list $clock_pin] -location $location \
                -buffer_name eco_clock_delay -net_name eco_clock_delay_net]
  return [get_full_name $buffer]
}

# Worst setup slack at the register's data pins
proc register_end_slack {register} {
  set worst 1e9
  foreach path_end [find_timing_paths -scenes slow -path_delay max -to $register -group_path_count 1 \
                      -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}

# Tries each master on the instance and keeps the best, or the old one
proc try_masters {inst masters} {
  set master_name [get_property $inst ref_name]
  set best $master_name
  set best_shortfall [setup_shortfall]
  set floor_setup [worst_setup]
  set floor_hold [expr {min([tight_hold], $::hold_margin)}]
  set floor_all [expr {min([worst_hold], 0.0)}]
  set floor_skew [port_skew]
  foreach candidate $masters {
    replace_cell $inst $candidate
    set shortfall [setup_shortfall]
    if {$shortfall < $best_shortfall - $::least_gain
        && [worst_setup] >= $floor_setup - 0.01 && [hold_kept $floor_hold $floor_all]
        && [port_skew_kept $floor_skew]} {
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

set port_clock_pins [port_register_clock_pins]
puts [format "ECO port registers %d, clock arrival at most %.2f%% of the period from their mean" \
        [llength [concat {*}[dict values $port_clock_pins]]] [expr {100 * [port_skew]}]]

# A gate's SLVT twin and a slower clock buffer keep their footprints, so
# these swaps are made before the routing session and leave every wire as
# it is
set gated [dict create]
set gate_cells 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                    -slack_max $revision_setup_margin -sort_by_slack] {
  set gate [[get_property $path_end endpoint] instance]
  if {$gate eq "NULL" || [dict exists $gated [get_full_name $gate]]} {
    continue
  }
  set twin_name [gate_twin [get_property $gate ref_name]]
  if {$twin_name eq ""} {
    continue
  }
  set edit_sets [list [list $gate $twin_name]]
  set root [gated_root_buffer $gate]
  if {$root ne "" && [set root_twin [slower_twin [get_property $root ref_name]]] ne ""} {
    lappend edit_sets [list $gate $twin_name $root $root_twin]
  }
  set kept [try_edit_sets $edit_sets]
  if {[llength $kept] > 0} {
    dict set gated [get_full_name $gate] $kept
    incr gate_cells [expr {[llength $kept] / 2}]
  }
}
puts [format "ECO clock gates to SLVT %d, with %d branch roots slower, worst setup %.2f ps, hold %.2f ps" \
        [dict size $gated] [expr {$gate_cells - [dict size $gated]}] [worst_setup] [worst_hold]]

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
    set edit_sets {}
    foreach smaller [smaller_sizes [get_property $buffer ref_name]] {
      lappend edit_sets [list $buffer $smaller]
    }
    foreach candidate [list $buffer {*}[upper_clock_buffers $buffer $clock_levels_up]] {
      set twin_name [slower_twin [get_property $candidate ref_name]]
      if {$twin_name ne ""} {
        lappend edit_sets [list $candidate $twin_name]
      }
    }
    set edits [try_edit_sets $edit_sets]
    if {[llength $edits] > 0} {
      dict set skewed [get_full_name [lindex $edits 0]] [lindex $edits 1]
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

# Own clock buffers for the registers still late
set delayed [dict create]
for {set pass 1} {$pass <= $edit_passes} {incr pass} {
  set kept 0
  set late_ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                   -slack_max $revision_setup_margin -sort_by_slack]
  foreach path_end $late_ends {
    set register [[get_property $path_end endpoint] instance]
    if {$register eq "NULL" || [dict exists $delayed [get_full_name $register]]
        || ![get_property [get_lib_cells -of_objects $register] is_sequential]
        || $gate_cells + [dict size $skewed] + 2 * [dict size $delayed] >= $edit_limit} {
      continue
    }
    set buffer [try_clock_delay $register $delay_buffer_cells]
    if {$buffer ne ""} {
      dict set delayed [get_full_name $register] $buffer
      incr kept
    }
  }
  puts [format "ECO clock delay pass %d: %d late ends, %d registers with their own clock buffer, worst setup %.2f ps, hold %.2f ps" \
          $pass [llength $late_ends] $kept [worst_setup] [worst_hold]]
  if {$kept == 0} {
    break
  }
}

set sized [dict create]
for {set pass 1} {$pass <= $edit_passes} {incr pass} {
  set kept 0
  set late_ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                   -slack_max $revision_setup_margin -sort_by_slack]
  foreach path_end $late_ends {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"
          || $gate_cells + [dict size $skewed] + 2 * [dict size $delayed] + [dict size $sized] >= $edit_limit} {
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
puts [format "ECO port registers %d, clock arrival at most %.2f%% of the period from their mean" \
        [llength [concat {*}[dict values $port_clock_pins]]] [expr {100 * [port_skew]}]]
puts "ECO clock gates to SLVT [dict size $gated] ($gate_cells cells), slower clock buffers [dict size $skewed],\
 registers with their own clock buffer [dict size $delayed], resized cells [dict size $sized], limit $edit_limit"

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
