# ----------------------------------------------------------------------------
# common.tcl    Loading, timing and writing shared by the rounds
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set eco_start   $::env(ECO_START)
set eco_results $::env(ECO_RESULTS)
file mkdir $eco_results

# The revision's core period comes from the environment, as sign-off gives it
if {![info exists ::env(CORE_CLK_PERIOD_PS)]} {
  error "CORE_CLK_PERIOD_PS is not set; the rounds are timed at the revision's period"
}

# Setup slack that the rounds keep in hand (ps). It is twice the closing
# ECO's, because on run 004 sign-off read a path whose weak driver loads a
# long net 9 ps worse than the flow did.
set revision_setup_margin 10

# Options of the router's own repair steps, kept with the tool
if {[info exists ::env(ECO_TOOL_OPTIONS)]} {
  source $::env(ECO_TOOL_OPTIONS)
}

# ----------------------------------------------------------------------------
# Loading and extraction
# ----------------------------------------------------------------------------

# The database is timed in functional mode on its own extracted wires. The
# budgets are read again after extraction, as in the closing ECO.
proc eco_load {odb_file {scan_enable_free 0}} {
  set ::clock_tree_built 1
  load_stage $odb_file $scan_enable_free
  eco_extract $scan_enable_free
}

proc eco_extract {{scan_enable_free 0}} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules -for_timing
  reload_constraints $scan_enable_free
}

# ----------------------------------------------------------------------------
# Timing summary
# ----------------------------------------------------------------------------

# Worst and total negative slack of one corner, in ps
proc corner_slack {scene delay} {
  set worst ""
  foreach path_end [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set total 0.0
  set count 0
  foreach path_end [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path_end slack]}]
    incr count
  }
  return [list $worst $total $count]
}

# One line a corner, read by the rounds' notes
proc eco_summary {label} {
  foreach scene {slow fast} {
    lassign [corner_slack $scene max] setup_worst setup_total setup_count
    lassign [corner_slack $scene min] hold_worst hold_total hold_count
    puts [format "ECO %-18s %-5s setup %8.2f ps  TNS %9.2f ps  %5d ends   hold %8.2f ps  THS %9.2f ps  %5d ends" \
            $label $scene $setup_worst $setup_total $setup_count $hold_worst $hold_total $hold_count]
  }
}

# Worst setup at the slow corner and worst hold at the fast one
proc worst_setup {} {
  return [lindex [corner_slack slow max] 0]
}

proc worst_hold {} {
  return [lindex [corner_slack fast min] 0]
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

proc physical_cell {master_name} {
  return [expr {$master_name eq $::tap_cell || [lsearch -exact $::filler_cells $master_name] >= 0}]
}

# Standard cells of the block, without taps and fillers
proc standard_cell_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![physical_cell [$master getName]]} {
      incr count
    }
  }
  return $count
}

# Master, place and orientation of every placed standard cell
proc cell_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_cell [$master getName]]} {
      continue
    }
    dict set snapshot [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $snapshot
}

# Two masters with equal size, pin shapes and obstructions on the routing
# and cut layers can replace each other without touching a wire. Their
# implant layers differ with the threshold flavour.
proc same_footprint {master_a master_b} {
  if {[$master_a getWidth] != [$master_b getWidth] || [$master_a getHeight] != [$master_b getHeight]} {
    return 0
  }
  return [expr {[master_shapes $master_a] eq [master_shapes $master_b]}]
}

proc master_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getType] in {ROUTING CUT}} {
      lappend shapes [list OBS [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

# Cells that were added, or whose master, place or orientation changed, and
# whose pins therefore need new wires. A swap to a cell of the same footprint
# in the same place keeps its wires.
proc changed_cells {before} {
  set db [ord::get_db]
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_cell [$master getName]]} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend changed $inst
      continue
    }
    lassign [dict get $before $name] old_master x y orient
    set moved [expr {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]}]
    if {$moved || ($old_master ne [$master getName]
                   && ![same_footprint [$db findMaster $old_master] $master])} {
      lappend changed $inst
    }
  }
  return $changed
}

# ----------------------------------------------------------------------------
# Legalization and routing of the changed cells
# ----------------------------------------------------------------------------

# Every other cell is locked while the changed ones are legalized, so that
# only those move. The signal nets on their pins lose their wires and are
# routed again, the rest keep theirs. The router also wires any net whose
# wires the incremental session took off, so it runs even with no cell
# changed.
proc place_and_route_changes {changed} {
  set block [ord::get_db_block]
  if {[llength $changed] > 0} {
    set movable [dict create]
    foreach inst $changed {
      dict set movable [$inst getName] 1
    }
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement
  }

  set nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO rerouted nets [dict size $nets]"

  global_route -end_incremental
  set drc_report $::eco_results/route_drc.rpt
  detailed_route -bottom_routing_layer $::bottom_routing_layer -top_routing_layer $::top_routing_layer \
    -output_drc $drc_report
  if {[file size $drc_report] > 0} {
    error "the router left violations, see $drc_report"
  }
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# Changed cells of the round, one line each
proc write_changes {before file_name} {
  set channel [open $file_name w]
  puts $channel "instance\tkind\tbefore\tafter"
  set after [cell_snapshot]
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      puts $channel "$name\tadded\t-\t[lindex $state 0]"
    } elseif {[lindex [dict get $before $name] 0] ne [lindex $state 0]} {
      puts $channel "$name\tmaster\t[lindex [dict get $before $name] 0]\t[lindex $state 0]"
    } elseif {[dict get $before $name] ne $state} {
      puts $channel "$name\tmoved\t[lrange [dict get $before $name] 1 end]\t[lrange $state 1 end]"
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      puts $channel "$name\tremoved\t[lindex $state 0]\t-"
    }
  }
  close $channel
}

# Database, DEF, netlist without taps and fillers, and the SPEF of the
# round, which is then timed on its own extracted wires. The database is
# written last, so a failed round leaves none.
proc write_round {} {
  set directory $::eco_results
  write_def     $directory/6_final.def
  write_verilog -remove_cells [concat $::tap_cell $::filler_cells] $directory/6_final.v

  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $directory/6_final.spef
  read_spef  $directory/6_final.spef
  reload_constraints 0
  read_spef  $directory/6_final.spef
  write_db   $directory/6_final.odb
}

# A setup round must leave hold met at the fast corner
proc require_hold {} {
  set hold [worst_hold]
  if {$hold < 0} {
    file delete $::eco_results/6_final.odb
    error [format "hold misses by %.2f ps at the fast corner after the round" [expr {-$hold}]]
  }
}
