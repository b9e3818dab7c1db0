# ----------------------------------------------------------------------------
# scan_swap.tcl    Swap flip-flops for their scan twins
# ----------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable_net [$block findNet $scan_enable]
if {$scan_enable_net eq "NULL"} {
  error "no net $scan_enable for the scan enable"
}

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------

set swaps {}
set kept_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> base suffix]} {
    continue
  }
  if {![dict exists $scan_twins $base]} {
    if {[string match DFF* $base]} {
      incr kept_flops
    }
    continue
  }
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern [$inst getName]]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept_flops
    continue
  }
  lappend swaps $inst [dict get $scan_twins $base]$suffix
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The twin has two more pins, so the cell is made anew under the same name
foreach {inst twin_name} $swaps {
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "no scan twin $twin_name for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable_net
}

puts [format "Scan swap         %10d flip-flops swapped, %d kept" [expr {[llength $swaps] / 2}] $kept_flops]
