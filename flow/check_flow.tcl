# ----------------------------------------------------------------------------
# check_flow.tcl    Routed database against the flow's pass rules
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
load_stage $results_dir/5_route.odb 0
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set failures 0
proc result {name passed detail} {
  puts [format "%s %-14s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

# Rows of signoff/pending that excuse a check, as NAME:CHECK or NAME:CHECK:ITEM
set pending_checks {}
if {[file exists signoff/pending]} {
  set channel [open signoff/pending]
  foreach line [split [read $channel] "\n"] {
    set key [lindex [split [string trim $line]] 0]
    set parts [split $key :]
    if {[llength $parts] >= 2 && [string match [lindex $parts 0] $design_top]} {
      lappend pending_checks [lindex $parts 1]
    }
  }
  close $channel
}
proc listed {check} {
  return [expr {[lsearch -exact $::pending_checks $check] >= 0}]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# An input port that nothing reads is listed as an endpoint of its own. Those
# are counted apart, since sign-off judges them as unread inputs.
set text [with_output_to_variable setup_report {check_setup -unconstrained_endpoints -verbose}]
set unconstrained {}
set unread {}
set listing 0
foreach line [split $setup_report "\n"] {
  if {[regexp {unconstrained endpoints} $line]} {
    set listing 1
    continue
  }
  set name [string trim $line]
  if {!$listing || $name eq ""} {
    continue
  }
  set port [get_ports -quiet $name]
  if {$port ne "" && [get_property $port direction] eq "input"
      && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
    lappend unread $name
  } else {
    lappend unconstrained $name
  }
}
result constrained [expr {[llength $unconstrained] == 0}] \
  "[llength $unconstrained] unconstrained endpoints [lrange $unconstrained 0 4], [llength $unread] unread inputs apart"

# ----------------------------------------------------------------------------
# Macros and supplies
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set macro_faults {}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "[$inst getName] lies outside the core"
  }
  foreach other $macro_boxes {
    if {[$box xMin] < [$other xMax] && [$box xMax] > [$other xMin]
        && [$box yMin] < [$other yMax] && [$box yMax] > [$other yMin]} {
      lappend macro_faults "[$inst getName] overlaps another macro"
    }
  }
  lappend macro_boxes $box
}
set placement_ok [expr {![catch {check_placement} message]}]
if {!$placement_ok} {
  lappend macro_faults $message
}
result macros [expr {[llength $macro_faults] == 0}] \
  [expr {[llength $macro_faults] ? [lindex $macro_faults 0] : "[llength $macro_boxes] macros legal, placement legal"}]

set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
set grid_ok [expr {$loose == 0}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net}]} {
    set grid_ok 0
  }
}
result grid $grid_ok "$loose supply pins unconnected, VDD and VSS grids checked"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
result routed [expr {[llength $unrouted] == 0}] \
  "[llength $unrouted] nets without wires[expr {[llength $unrouted] ? ", such as [lindex $unrouted 0]" : ""}]"

set violations -1
if {[file exists $results_dir/route_drc.rpt]} {
  set channel [open $results_dir/route_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
result router_drc [expr {$violations == 0 || ($violations > 0 && [listed routing])}] \
  [expr {$violations < 0 ? "no report of the router" : "$violations violations left by the router"}]

# ----------------------------------------------------------------------------
# Slack on extracted wires
# ----------------------------------------------------------------------------

# The timer takes extracted parasitics only through a SPEF file. The port
# budgets count from the mean clock arrival, so the constraints are read
# again on the extracted wires, and the SPEF after them, as the final stage
# reads them.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/check_flow.spef
read_spef  $results_dir/check_flow.spef
reload_constraints 0
read_spef  $results_dir/check_flow.spef
foreach side {max min} {
  set text [with_output_to_variable slack_report {report_worst_slack -$side -digits 2}]
  set slack ""
  regexp {worst slack \S+ (-?[0-9.]+)} $slack_report -> slack
  result slack_$side [expr {$slack ne "" && ($slack >= 0 || [listed slack])}] \
    "worst [expr {$side eq "max" ? "setup" : "hold"}] slack $slack ps[expr {$slack ne "" && $slack < 0 && [listed slack] ? ", listed in signoff/pending" : ""}]"
}

if {$failures} {
  error "$failures checks of the routed database failed"
}
