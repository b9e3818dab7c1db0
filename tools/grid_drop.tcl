# ----------------------------------------------------------------------------
# grid_drop.tcl    Static drop of one supply net in laypnr
# ----------------------------------------------------------------------------

# Environment: GRID_DB (a laypnr database), GRID_NET (VDD or VSS), GRID_OUT
# (folder), GRID_SOURCES (the bump points, signoff/power_sources.toml), and
# GRID_POWER (instance power) and GRID_MACRO_MW (each macro's fixed share),
# and optionally GRID_PDN (a grid script that replaces the database's grid)
# and GRID_IDEAL (layers and cut layers taken as ideal).

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set net_name $::env(GRID_NET)
set out_dir  $::env(GRID_OUT)
file mkdir $out_dir
set supply_volts 0.7

read_db $::env(GRID_DB)
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Grid under trial
# ----------------------------------------------------------------------------

if {[info exists ::env(GRID_PDN)] && $::env(GRID_PDN) ne ""} {
  foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
  pdngen -reset
  source $::env(GRID_PDN)
}

# ----------------------------------------------------------------------------
# Ideal layers
# ----------------------------------------------------------------------------

if {[info exists ::env(GRID_IDEAL)]} {
  foreach layer $::env(GRID_IDEAL) {
    if {[string match V* $layer]} {
      set_layer_rc -via $layer -resistance 1e-9
    } else {
      set_layer_rc -layer $layer -resistance 1e-9 -capacitance 1e-10
    }
  }
}

# ----------------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------------

# Instance power of the sign-off's power report (instances.tsv: the total in
# the last column) with each macro's fixed share added, or a two-column file
# of instance and watts
set macro_watts [expr {$::env(GRID_MACRO_MW) * 1e-3}]
set watts [dict create]
set file [open $::env(GRID_POWER)]
while {[gets $file line] >= 0} {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "instance"} {
    continue
  }
  if {[llength $fields] == 6} {
    set value [lindex $fields 5]
    if {[lindex $fields 1] eq $macro_master} {
      set value [expr {$value + $macro_watts}]
    }
  } elseif {[llength $fields] == 2} {
    set value [lindex $fields 1]
  } else {
    error "unreadable power line: $line"
  }
  dict set watts [string map {\\ {}} [lindex $fields 0]] $value
}
close $file

set total_watts 0.0
set matched 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $watts $name]
    set total_watts [expr {$total_watts + [dict get $watts $name]}]
    incr matched
  }
}
puts [format "GRID power        %d of %d instances, %.4f W" $matched [dict size $watts] $total_watts]
if {$matched != [dict size $watts]} {
  error "[expr {[dict size $watts] - $matched}] instances of the power file are not in the database"
}

# ----------------------------------------------------------------------------
# Bump points
# ----------------------------------------------------------------------------

# Each point of the feed model becomes a square source, by default the width
# of an M9 strap
set source_size 1.6
if {[info exists ::env(GRID_SOURCE_SIZE)]} {
  set source_size $::env(GRID_SOURCE_SIZE)
}
set source_file $out_dir/$net_name.vsrc
set sources [open $::env(GRID_SOURCES)]
set text [read $sources]
close $sources
set start [string first "sources.$net_name" $text]
set stop  [string first "\]\n" $text $start]
set points [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} [string range $text $start $stop]]
if {[llength $points] == 0} {
  error "no M9 points of $net_name in $::env(GRID_SOURCES)"
}
set volts [expr {$net_name eq "VDD" ? $supply_volts : 0.0}]
set vsrc [open $source_file w]
foreach {match x y} $points {
  puts $vsrc "$x, $y, $source_size, $volts"
}
close $vsrc
puts "GRID sources      [expr {[llength $points] / 3}] points of $net_name"

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0
analyze_power_grid -net $net_name -vsrc $source_file -voltage_file $out_dir/$net_name.voltage.csv
puts "GRID done"
