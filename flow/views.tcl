# ----------------------------------------------------------------------------
# views.tcl    Hand-off views of the routed tracker
# ----------------------------------------------------------------------------

set views_step   $::env(VIEWS_STEP)
set views_dir    $::env(VIEWS_DIR)
if {$views_step ni {layout scan_chains model check_abstract check_netlist}} {
  error "unknown step $views_step"
}
set settings_tcl [file join [file dirname [file normalize [info script]]] settings.tcl]

# settings.tcl reads the flow's slow and fast libraries as it is sourced. A
# session that must hold other corners, or a single one, holds both commands
# back meanwhile, because corners can't be redefined once a library is read.
proc source_settings_without_libraries {} {
  rename ::read_liberty   ::views_read_liberty
  rename ::define_corners ::views_define_corners
  proc ::read_liberty {args} {}
  proc ::define_corners {args} {}
  uplevel #0 [list source $::settings_tcl]
  rename ::read_liberty {}
  rename ::define_corners {}
  rename ::views_read_liberty   ::read_liberty
  rename ::views_define_corners ::define_corners
}

set failures 0
proc result {name passed detail} {
  puts [format "%s %-16s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

# Every driver without parasitics must be an output that drives nothing, as
# the adders' unused CON pins and the tag macros' spare read bits do
proc check_parasitics {name} {
  with_output_to_variable report {report_parasitic_annotation -report_unannotated}
  set unloaded 0
  set wired {}
  foreach line [split $report "\n"] {
    set pin_name [string trim $line]
    if {$pin_name eq "" || [string match Found* $pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $pin_name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend wired $pin_name
    } else {
      incr unloaded
    }
  }
  set missing -1
  set partial -1
  regexp {Found ([0-9]+) unannotated drivers} $report -> missing
  regexp {Found ([0-9]+) partially unannotated drivers} $report -> partial
  set passed [expr {$missing == $unloaded + [llength $wired] && [llength $wired] == 0 && $partial == 0}]
  result $name $passed "$missing drivers without parasitics, $unloaded of them unloaded, $partial in part[expr {[llength $wired] ? ", such as [lindex $wired 0]" : ""}]"
}

# ----------------------------------------------------------------------------
# Abstract, netlists and constraints
# ----------------------------------------------------------------------------

if {$views_step eq "layout"} {
  source $settings_tcl
  read_db $results_dir/6_final.odb

  write_abstract_lef -bloat_occupied_layers $views_dir/$design_top.lef

  # The top's timing and simulation take the netlist without fill and taps,
  # its LVS and power the whole one with supplies
  write_verilog -remove_cells [concat $tap_cell $filler_cells] $views_dir/$design_top.v
  write_verilog -include_pwr_gnd $views_dir/${design_top}_physical.v

  # Constraints by mode. The port budgets are placed at the mean clock arrival,
  # which is measured on the extracted wires as each file is read, so the
  # shift mode gets scenes of its own first. The functional mode takes over
  # the flow's two corners. Extraction comes after the views of the database,
  # because it drops the router's patches.
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  set ::clock_tree_built 1
  foreach {mode file} [list func $::env(FUNC_SDC) scan_shift $::env(SHIFT_SDC)] {
    set_mode $mode
    if {$mode ne "func"} {
      dict for {corner files} $corner_libs {
        define_scene ${mode}_$corner -mode $mode -liberty $files
      }
    }
    read_sdc -mode $mode $file
  }
  write_sdc -mode scan_shift $views_dir/${design_top}_scan_shift.sdc
  write_sdc -mode func       $views_dir/${design_top}_func.sdc
}

# ----------------------------------------------------------------------------
# Scan-chain order
# ----------------------------------------------------------------------------

if {$views_step eq "scan_chains"} {
  source $settings_tcl
  read_db $results_dir/6_final.odb
  set block [ord::get_db_block]

  # Cell kinds by master, from the libraries
  set cell_kinds [dict create]
  proc cell_kind {inst} {
    set master [[$inst getMaster] getName]
    if {![dict exists $::cell_kinds $master]} {
      set kind other
      set cell [lindex [get_lib_cells -quiet */$master] 0]
      if {$cell ne ""} {
        if {[get_property $cell is_inverter]} {
          set kind inverter
        } elseif {[get_property $cell is_buffer]} {
          set kind buffer
        } elseif {[get_property $cell is_clock_gate]} {
          set kind clock_gate
        }
      }
      dict set ::cell_kinds $master $kind
    }
    return [dict get $::cell_kinds $master]
  }

  proc output_net {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        return [$iterm getNet]
      }
    }
    return ""
  }

  # Ends of a chain link: scan inputs of flip-flops and scan output ports,
  # reached through buffers and inverters, each with the inversions on the way
  proc link_ends {net} {
    set ends {}
    set pending [list [list $net 0]]
    set seen [dict create]
    while {[llength $pending]} {
      lassign [lindex $pending 0] net inversions
      set pending [lrange $pending 1 end]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string first "$::scan_out_port\[" [$bterm getName]] == 0} {
          lappend ends [list port [$bterm getName] $inversions]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend ends [list flop $inst $inversions]
          continue
        }
        set kind [cell_kind $inst]
        set output [output_net $inst]
        if {$kind in {buffer inverter} && $output ne ""} {
          lappend pending [list $output [expr {$inversions + ($kind eq "inverter")}]]
        }
      }
    }
    return $ends
  }

  # Clock port behind a clock pin, through the tree's buffers, inverters and gates
  set clock_ports_of_nets [dict create]
  proc clock_port {net} {
    set walked {}
    set port ""
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      set name [$net getName]
      if {[dict exists $::clock_ports_of_nets $name]} {
        set port [dict get $::clock_ports_of_nets $name]
        break
      }
      lappend walked $name
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set port [$bterm getName]
        }
      }
      if {$port ne ""} {
        break
      }
      set upstream NULL
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        set kind [cell_kind $driver]
        foreach input [$driver getITerms] {
          if {![$input isInputSignal]} {
            continue
          }
          if {$kind in {buffer inverter} || ($kind eq "clock_gate" && [[$input getMTerm] getName] eq "CLK")} {
            set upstream [$input getNet]
          }
        }
      }
      set net $upstream
    }
    foreach name $walked {
      dict set ::clock_ports_of_nets $name $port
    }
    return $port
  }

  # Each chain is traced from its scan input, so the file holds the order
  # that the routed netlist shifts, whatever the stitch and reorder intended.
  # A flip-flop's inversion counts the inverters and QN outputs before it.
  set chain_count 0
  foreach {clock count} $scan_chains {
    incr chain_count $count
  }
  set chained [dict create]
  set lines {}
  set faults {}
  for {set index 0} {$index < $chain_count} {incr index} {
    set scan_in  "$scan_in_port\[$index\]"
    set scan_out "$scan_out_port\[$index\]"
    set bterm [$block findBTerm $scan_in]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend faults "chain $index: no port $scan_in"
      continue
    }
    set net [$bterm getNet]
    set flops {}
    set clocks {}
    set inversions 0
    set complete 0
    while {1} {
      set ends [link_ends $net]
      if {[llength $ends] != 1} {
        lappend faults "chain $index: the link after position [llength $flops] reaches [llength $ends] ends"
        break
      }
      lassign [lindex $ends 0] kind target link_inversions
      incr inversions $link_inversions
      if {$kind eq "port"} {
        if {$target eq $scan_out} {
          set complete 1
        } else {
          lappend faults "chain $index: ends on $target"
        }
        break
      }
      set name [string map {\\ {}} [$target getName]]
      if {[dict exists $chained $name]} {
        lappend faults "chain $index: $name is reached twice"
        break
      }
      dict set chained $name $index
      lappend flops [list $name [expr {$inversions % 2}]]
      lappend clocks [clock_port [[$target findITerm CLK] getNet]]
      set output [$target findITerm QN]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        incr inversions
      } else {
        set output [$target findITerm Q]
      }
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        lappend faults "chain $index: $name drives no link"
        break
      }
      set net [$output getNet]
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] != 1 || [lindex $clocks 0] eq ""} {
      lappend faults "chain $index: clocked by '[join $clocks {, }]'"
    }
    if {!$complete} {
      continue
    }
    lappend lines [format "chain %d %s %s %s %d %d" $index [lindex $clocks 0] $scan_in $scan_out \
      [llength $flops] [expr {$inversions % 2}]]
    set position 0
    foreach flop $flops {
      lassign $flop name inverted
      lappend lines [format "%5d %d %s" $position $inverted $name]
      incr position
    }
  }

  # Every scan flip-flop must be on a chain
  set unchained {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[$inst findITerm SI] ne "NULL" && ![dict exists $chained $name]} {
      lappend unchained $name
    }
  }
  if {[llength $unchained]} {
    lappend faults "[llength $unchained] scan flip-flops on no chain, such as [lindex $unchained 0]"
  }

  result scan_chains [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [lindex $faults 0] : "$chain_count chains, [dict size $chained] flip-flops in shift order"}]
  if {$failures} {
    foreach fault [lrange $faults 1 9] {
      puts "FAIL scan_chains      $fault"
    }
    error "the scan chains of the routed database are broken"
  }

  set file $views_dir/${design_top}_scan_chains.txt
  set channel [open $file.part w]
  puts $channel "# Scan chains of $design_top in shift order, from $results_dir/6_final.odb"
  puts $channel "# chain INDEX CLOCK SCAN_IN SCAN_OUT LENGTH OUTPUT_INVERTED"
  puts $channel "# POSITION INVERTED FLIP_FLOP"
  puts $channel [join $lines "\n"]
  close $channel
  file rename -force $file.part $file
}

# ----------------------------------------------------------------------------
# Parasitics and timing model of one corner
# ----------------------------------------------------------------------------

if {$views_step eq "model"} {
  source_settings_without_libraries
  set view_corner $::env(VIEWS_CORNER)
  define_corners $view_corner

  # The kit's corner code stands in each cell library's name
  foreach file [string map [list _SS_ _${view_corner}_] [dict get $corner_libs slow]] {
    read_liberty -corner $view_corner $file
  }
  read_db $results_dir/6_final.odb

  # ASAP7 has one set of extraction rules, so every corner gets the same wires
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $views_dir/${design_top}_$view_corner.spef
  read_spef  $views_dir/${design_top}_$view_corner.spef
  check_parasitics spef_$view_corner
  if {$failures} {
    error "the $view_corner parasitics miss wired nets"
  }

  set ::clock_tree_built 1
  read_sdc $::env(MODEL_SDC)
  report_worst_slack -max
  report_worst_slack -min
  write_timing_model -corner $view_corner -library_name ${design_top}_$view_corner $views_dir/${design_top}_$view_corner.lib
}

# ----------------------------------------------------------------------------
# Read-back of the abstract and the timing models
# ----------------------------------------------------------------------------

if {$views_step eq "check_abstract"} {
  source_settings_without_libraries
  set corners {SS TT FF}
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $views_dir/${design_top}_$corner.lib
  }
  read_lef $views_dir/$design_top.lef

  set master [[ord::get_db] findMaster $design_top]
  result lef_read [expr {$master ne "NULL"}] "macro $design_top read back"
  if {$master eq "NULL"} {
    error "the abstract has no macro $design_top"
  }
  set width  [$master getWidth]
  set height [$master getHeight]

  # Pin edges, with the clocks among the south pins
  set misplaced {}
  set signal_pins {}
  set supply_pins {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supply_pins $name
      continue
    }
    lappend signal_pins $name
    set edge ""
    foreach {ports side} [list $west_ports west $north_ports north [concat $south_ports $clock_ports] south] {
      foreach pattern $ports {
        if {[string match $pattern $name]} {
          set edge $side
        }
      }
    }
    set on_edge 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {($edge eq "west" && [$box xMin] == 0) || ($edge eq "north" && [$box yMax] == $height)
            || ($edge eq "south" && [$box yMin] == 0)} {
          set on_edge 1
        }
      }
    }
    if {!$on_edge} {
      lappend misplaced $name
    }
  }
  result lef_pins [expr {[llength $misplaced] == 0}] \
    "[llength $signal_pins] signal pins, [llength $misplaced] off their edge[expr {[llength $misplaced] ? ", such as [lindex $misplaced 0]" : ""}]"
  result lef_supplies [expr {[lsort $supply_pins] eq {VDD VSS}}] "supply pins [lsort $supply_pins]"

  # Obstruction over the whole block on every routing layer
  set covered {}
  foreach box [$master getObstructions] {
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
      lappend covered [[$box getTechLayer] getName]
    }
  }
  set open_layers {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {$layer ni $covered} {
      lappend open_layers $layer
    }
  }
  result lef_obstruction [expr {[llength $open_layers] == 0}] \
    [expr {[llength $open_layers] ? "not covered: $open_layers" : "M1 to M9 covered over the block"}]

  # Each model holds exactly the abstract's pins
  foreach corner $corners {
    set lib_pins {}
    foreach pin [get_lib_pins ${design_top}_$corner/$design_top/*] {
      lappend lib_pins [get_name $pin]
    }
    set missing {}
    foreach name $signal_pins {
      if {$name ni $lib_pins} {
        lappend missing $name
      }
    }
    set same [expr {[llength $missing] == 0 && [llength $lib_pins] == [llength $signal_pins]}]
    result lib_$corner $same "[llength $lib_pins] pins read, [llength $missing] abstract pins missing"
  }

  # Clock-to-output must rise from FF to TT to SS, early and late, at the
  # first entry of each table
  set outputs {cmd0_ready rsp0_valid rsp1_tag[0] free_valid ahb_hrdata[0]}
  foreach corner $corners {
    set channel [open $views_dir/${design_top}_$corner.lib]
    set text [read $channel]
    close $channel
    foreach output $outputs {
      foreach side {early late} {
        dict set clock_to_output $output $corner $side ""
      }
      set start [string first "pin(\"$output\")" $text]
      if {$start < 0} {
        continue
      }
      set end [string first "    pin(" $text [expr {$start + 1}]]
      set group [string range $text $start $end]
      foreach timing [lrange [split [string map {"timing()" \x01} $group] \x01] 1 end] {
        if {![regexp {timing_type : rising_edge} $timing]} {
          continue
        }
        set side [expr {[regexp {sdf_cond} $timing] ? "early" : "late"}]
        if {[regexp {cell_rise\([^)]*\) *\{\s*values\("([-0-9.]+)} $timing -> value]} {
          dict set clock_to_output $output $corner $side $value
        }
      }
    }
  }
  foreach output $outputs {
    foreach side {early late} {
      set values {}
      foreach corner $corners {
        lappend values [dict get $clock_to_output $output $corner $side]
      }
      lassign $values slow typical fast
      set ordered [expr {[string is double -strict $slow] && [string is double -strict $typical]
                         && [string is double -strict $fast] && $slow > $typical && $typical > $fast}]
      result clock_to_output $ordered [format "%-14s %-5s SS %s TT %s FF %s ps" $output $side $slow $typical $fast]
    }
  }

  if {$failures} {
    error "$failures checks of the abstract and timing models failed"
  }
}

# ----------------------------------------------------------------------------
# Read-back of a netlist, with the slow corner's parasitics
# ----------------------------------------------------------------------------

if {$views_step eq "check_netlist"} {
  set netlist $::env(VIEWS_NETLIST)
  source $settings_tcl
  read_verilog $netlist
  link_design $design_top
  set block [ord::get_db_block]
  result netlist_read [expr {[llength [$block getInsts]] > 0}] \
    "[file tail $netlist]: [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports"
  if {[info exists ::env(VIEWS_SPEF)]} {
    read_spef $::env(VIEWS_SPEF)
    check_parasitics spef_names
  }

  if {$failures} {
    error "$failures checks of [file tail $netlist] failed"
  }
}
