# ----------------------------------------------------------------------------
# clock_report.tcl    Clock insertion delay, skew, macro lead and slew
# ----------------------------------------------------------------------------

# The typical corner is added to those of the layout settings, which read
# only the slow and fast libraries
rename define_corners settings_define_corners
proc define_corners {args} {
  settings_define_corners {*}$args typical
}
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
rename define_corners {}
rename settings_define_corners define_corners

# The typical libraries are the slow ones under their TT names. The macro
# has a single view, which every corner reads.
set typical_files {}
foreach file [dict get $corner_libs slow] {
  set typical [string map {_SS_ _TT_} $file]
  if {![file exists $typical]} {
    error "no typical library beside $file"
  }
  read_liberty -corner typical $typical
  lappend typical_files $typical
}
dict set corner_libs typical $typical_files

set corners     {slow typical fast}
set modes       {func scan_shift}
set sdc_dir     [file normalize [file join $flow_dir .. constraints]]
set database    $results_dir/6_final.odb
set spef        $results_dir/6_final.spef
set report_file $::env(CLOCK_REPORT)
file mkdir [file dirname $report_file]
foreach file [list $database $spef $sdc_dir/func.sdc $sdc_dir/scan_shift.sdc] {
  if {![file exists $file]} {
    error "missing $file"
  }
}

# ----------------------------------------------------------------------------
# Database, modes and scenes
# ----------------------------------------------------------------------------

# The functional mode takes over the corners as its scenes, and the shift
# mode gets a scene of its own at each corner
set ::clock_tree_built 1
read_db $database
set_mode func
set_mode scan_shift
foreach corner $corners {
  define_scene scan_shift_$corner -mode scan_shift -liberty [dict get $corner_libs $corner]
}
set_mode func
set scenes [dict create]
foreach corner $corners {
  dict set scenes func $corner $corner
  dict set scenes scan_shift $corner scan_shift_$corner
}

# Every scene times the one extracted SPEF
read_spef $spef
foreach mode $modes {
  read_sdc -mode $mode $sdc_dir/$mode.sdc
}

# ----------------------------------------------------------------------------
# Constraints as the timer holds them
# ----------------------------------------------------------------------------

# The SDC is written back so that each clock's edges and slew limits are
# read as numbers, whatever variables the source used
set clock_names [dict create]
set rise_edges  [dict create]
set slew_limits [dict create]
set limit_source [dict create]
foreach mode $modes {
  set_mode $mode
  set written [file rootname $report_file]_$mode.sdc
  write_sdc $written
  set channel [open $written]
  set lines [split [read $channel] "\n"]
  close $channel
  foreach line $lines {
    # A clock without -waveform rises at 0
    if {[regexp {^create_clock -name (\S+) -period \S+(?: -waveform \{(\S+) \S+\})? \[get_ports \{?([^\]\}]+)\}?\]$} \
           $line -> name rise port]} {
      dict set clock_names $mode $port $name
      dict set rise_edges $mode $name [expr {$rise eq "" ? 0.0 : $rise}]
    } elseif {[string match "create_clock*" $line]} {
      error "unparsed clock in $written: $line"
    }
    if {[string match "set_max_transition*-clock_path*" $line]} {
      if {![regexp {^set_max_transition -clock_path(?: -(rise|fall))? (\S+) \[get_clocks \{([^\}]+)\}\]$} \
              $line -> edge limit names]} {
        error "unparsed clock-path slew limit in $written: $line"
      }
      foreach name $names {
        set previous [expr {[dict exists $slew_limits $mode $name] ? [dict get $slew_limits $mode $name] : 1e30}]
        dict set slew_limits $mode $name [expr {min($previous, $limit)}]
        dict set limit_source $mode $name "$mode.sdc"
      }
    }
  }
}

# A limit from the environment replaces those of the constraints
if {[info exists ::env(CLOCK_SLEW_LIMIT_PS)]} {
  foreach mode $modes {
    dict for {port name} [dict get $clock_names $mode] {
      dict set slew_limits $mode $name $::env(CLOCK_SLEW_LIMIT_PS)
      dict set limit_source $mode $name "CLOCK_SLEW_LIMIT_PS"
    }
  }
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Walks from a clock port through buffers, inverters and clock gates. Each
# pin of the tree keeps the pin that drives it, for the path report.
proc clock_tree {port} {
  set tree [dict create registers {} macros {} tree_pins {} others {} driver {}]
  set nets [get_nets -of_objects [get_ports $port]]
  set net_driver [dict create [get_full_name [lindex $nets 0]] ""]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set from [dict get $net_driver [get_full_name $net]]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set name [get_full_name $pin]
      dict set tree driver $name $from
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell ref_name] eq $::macro_master} {
        dict lappend tree macros $pin
      } elseif {[get_property $pin is_register_clock]} {
        dict lappend tree registers $pin
      } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]
                || ([get_property $cell is_clock_gate] && [get_property $pin is_clock])} {
        dict lappend tree tree_pins $pin
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          dict lappend tree tree_pins $output
          dict set tree driver [get_full_name $output] $name
          foreach next [get_nets -quiet -of_objects $output] {
            dict set net_driver [get_full_name $next] [get_full_name $output]
            lappend nets $next
          }
        }
      } else {
        dict lappend tree others $pin
      }
    }
  }
  return $tree
}

# Arrival of the clock's rising edge at a pin, midway between early and
# late, so that the symmetric OCV derates cancel
proc rise_arrival {scene clock edge pin} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
    error "no arrival of $clock at [get_full_name $pin] in scene $scene"
  }
  foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
    if {[string is double -strict $early] && [string is double -strict $late]} {
      return [expr {($early + $late) / 2.0 - $edge}]
    }
  }
  error "no arrival of $clock at [get_full_name $pin] in scene $scene"
}

# Greatest late slew of rise and fall at a pin
proc late_slew {scene pin} {
  with_output_to_variable text [list report_slews -scenes $scene -digits 3 $pin]
  if {![regexp {\^ (\S+):(\S+) v (\S+):(\S+)} $text -> rise_min rise_max fall_min fall_max]} {
    error "no slew at [get_full_name $pin] in scene $scene"
  }
  set slews {}
  foreach value [list $rise_max $fall_max] {
    if {[string is double -strict $value]} {
      lappend slews $value
    }
  }
  if {![llength $slews]} {
    error "no slew at [get_full_name $pin] in scene $scene"
  }
  return [tcl::mathfunc::max {*}$slews]
}

proc statistics {values} {
  if {![llength $values]} {
    return {0 - - -}
  }
  set sum [tcl::mathop::+ {*}$values]
  return [list [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

proc bank_of {pin} {
  if {[regexp {^gen_bank\[([0-9]+)\]\.} [get_full_name $pin] -> bank]} {
    return $bank
  }
  return ""
}

set trees [dict create]
set banks {}
foreach port $clock_ports {
  set tree [clock_tree $port]
  dict set trees $port $tree
  foreach pin [dict get $tree macros] {
    lappend banks [bank_of $pin]
  }
}
set banks [lsort -integer -unique $banks]

# ----------------------------------------------------------------------------
# Measurement
# ----------------------------------------------------------------------------

set rows {}
set lead_rows {}
set worst_rows {}
set over_limit {}
foreach mode $modes {
  set_mode $mode
  foreach corner $corners {
    set scene [dict get $scenes $mode $corner]
    foreach port $clock_ports {
      set tree [dict get $trees $port]
      if {![dict exists $clock_names $mode $port]} {
        error "no clock on port $port in mode $mode"
      }
      set clock [dict get $clock_names $mode $port]
      set edge [dict get $rise_edges $mode $clock]

      # Insertion delay and skew
      set register_arrivals {}
      set bank_registers [dict create]
      foreach pin [dict get $tree registers] {
        set arrival [rise_arrival $scene $clock $edge $pin]
        lappend register_arrivals $arrival
        set bank [bank_of $pin]
        if {$bank ne ""} {
          dict lappend bank_registers $bank $arrival
        }
      }
      set macro_arrivals {}
      set bank_macros [dict create]
      foreach pin [dict get $tree macros] {
        set arrival [rise_arrival $scene $clock $edge $pin]
        lappend macro_arrivals $arrival
        dict lappend bank_macros [bank_of $pin] $arrival
      }
      lassign [statistics $register_arrivals] register_count register_min register_mean register_max
      lassign [statistics $macro_arrivals] macro_count macro_min macro_mean macro_max

      # Macro clock lead by bank
      set leads {}
      foreach bank [lsort -integer [dict keys $bank_macros]] {
        if {$bank eq ""} {
          error "macro outside the banks on $clock"
        }
        if {![dict exists $bank_registers $bank]} {
          error "bank $bank has macros and no registers on $clock"
        }
        set register_bank_mean [lindex [statistics [dict get $bank_registers $bank]] 2]
        set macro_bank_mean [lindex [statistics [dict get $bank_macros $bank]] 2]
        lappend leads [expr {$register_bank_mean - $macro_bank_mean}]
      }
      if {[llength $leads]} {
        if {[llength $leads] != [llength $banks]} {
          error "$clock reaches the macros of [llength $leads] of the [llength $banks] banks"
        }
        lappend lead_rows [list $mode $corner $clock $leads]
      }

      # Slew at every pin of the tree, sinks included
      set limit [expr {[dict exists $slew_limits $mode $clock] ? [dict get $slew_limits $mode $clock] : ""}]
      set worst_slew -1
      set worst_pin ""
      set over 0
      set slew_pins [concat [dict get $tree tree_pins] [dict get $tree registers] [dict get $tree macros]]
      foreach pin $slew_pins {
        set slew [late_slew $scene $pin]
        if {$slew > $worst_slew} {
          set worst_slew $slew
          set worst_pin $pin
        }
        if {$limit ne "" && $slew > $limit} {
          incr over
          lappend over_limit [list $slew $limit $mode $corner $scene $clock $pin]
        }
      }
      lappend worst_rows [list $mode $corner $clock $worst_slew [get_full_name $worst_pin]]

      set row [list $mode $corner $clock $register_count $register_min $register_mean $register_max \
        [expr {$register_max - $register_min}] $macro_count $macro_min $macro_mean $macro_max \
        [llength $slew_pins] $worst_slew [expr {$limit eq "" ? "-" : $limit}] $over]
      lappend rows $row
      puts [format "Measured %-10s %-7s %-8s %6d registers %3d macros %6d tree pins" \
        $mode $corner $clock $register_count $macro_count [llength $slew_pins]]
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc number {value} {
  if {[string is double -strict $value]} {
    return [format %.1f $value]
  }
  return $value
}

set lines {}
lappend lines "Clock trees of $design_top, $database with [file tail $spef]"
lappend lines "Times in ps. Arrivals are those of the rising clock edge, midway between early and late."
lappend lines "Skew is the spread of the register arrivals, largest less smallest, over the whole tree."
lappend lines "Slews are the late maximum of rise and fall, at every pin of the tree and at the sinks."
lappend lines ""
lappend lines [format "%-10s %-7s %-8s %6s %7s %7s %7s %6s %4s %7s %7s %7s %6s %6s %6s %5s" \
  mode corner clock regs min mean max skew mac min mean max pins slew limit over]
foreach row $rows {
  lassign $row mode corner clock register_count register_min register_mean register_max skew \
    macro_count macro_min macro_mean macro_max pins worst_slew limit over
  lappend lines [format "%-10s %-7s %-8s %6d %7s %7s %7s %6s %4d %7s %7s %7s %6d %6s %6s %5d" \
    $mode $corner $clock $register_count [number $register_min] [number $register_mean] \
    [number $register_max] [number $skew] $macro_count [number $macro_min] [number $macro_mean] \
    [number $macro_max] $pins [number $worst_slew] [number $limit] $over]
}

lappend lines ""
lappend lines "Macro clock lead in each bank: mean register arrival less mean macro arrival, aim $macro_clock_lead ps."
set header [format "%-10s %-7s %-8s" mode corner clock]
foreach bank $banks {
  append header [format " %7s" "bank$bank"]
}
lappend lines $header
foreach lead_row $lead_rows {
  lassign $lead_row mode corner clock leads
  set line [format "%-10s %-7s %-8s" $mode $corner $clock]
  foreach lead $leads {
    append line [format " %7s" [number $lead]]
  }
  lappend lines $line
}

lappend lines ""
lappend lines "Worst slew of each tree."
foreach worst_row $worst_rows {
  lassign $worst_row mode corner clock slew pin
  lappend lines [format "%-10s %-7s %-8s %6s  %s" $mode $corner $clock [number $slew] $pin]
}

# Loads of a clock net that are neither sinks nor tree cells
foreach port $clock_ports {
  set others [dict get $trees $port others]
  if {[llength $others]} {
    lappend lines ""
    lappend lines "[llength $others] pins take $port outside the tree, such as [get_full_name [lindex $others 0]]."
  }
}

lappend lines ""
if {![dict size $slew_limits]} {
  lappend lines "The constraints set no clock-path slew limit (set_max_transition -clock_path), so no slew is compared."
} else {
  foreach mode $modes {
    if {![dict exists $slew_limits $mode]} {
      lappend lines "Mode $mode sets no clock-path slew limit."
      continue
    }
    dict for {clock limit} [dict get $slew_limits $mode] {
      lappend lines [format "Clock-path slew limit %s ps on %s in %s, from %s" \
        [number $limit] $clock $mode [dict get $limit_source $mode $clock]]
    }
  }
}

# The worst pin over its limit is shown with its clock path from the port
if {[llength $over_limit]} {
  set worst [lindex [lsort -real -decreasing -index 0 $over_limit] 0]
  lassign $worst slew limit mode corner scene clock pin
  set_mode $mode
  lappend lines ""
  lappend lines [format "%d pin slews over their limit, the worst ten:" [llength $over_limit]]
  foreach over [lrange [lsort -real -decreasing -index 0 $over_limit] 0 9] {
    lassign $over over_slew over_limit_value over_mode over_corner - over_clock over_pin
    lappend lines [format "  %7s %7s  %-10s %-7s %-8s %s" [number $over_slew] [number $over_limit_value] \
      $over_mode $over_corner $over_clock [get_full_name $over_pin]]
  }
  lappend lines ""
  lappend lines "Clock path to the worst pin in $mode $corner, from the port (slew, arrival, cell, pin):"
  set tree [dict get $trees [lindex [dict keys [dict filter [dict get $clock_names $mode] value $clock]] 0]]
  set path {}
  set name [get_full_name $pin]
  while {$name ne ""} {
    set path [linsert $path 0 $name]
    set name [dict get $tree driver $name]
  }
  foreach name $path {
    set path_pin [get_pins $name]
    set cell [get_cells -of_objects $path_pin]
    lappend lines [format "  %7s %7s  %-22s %s" [number [late_slew $scene $path_pin]] \
      [number [rise_arrival $scene $clock [dict get $rise_edges $mode $clock] $path_pin]] \
      [get_property $cell ref_name] $name]
  }
  lappend lines "CLOCK REPORT FAIL"
} else {
  lappend lines "CLOCK REPORT PASS"
}

set channel [open $report_file w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
if {[llength $over_limit]} {
  exit 1
}
