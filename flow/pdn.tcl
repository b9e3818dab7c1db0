# ----------------------------------------------------------------------------
# pdn.tcl    Power grid from rails to the M8 and M9 mesh
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The M9 straps become the block's supply pins, which the bumps land on
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Tile geometry from the placed macros: the channels are the gaps between
# macro columns, and the tile pitch is the distance between two channels
set columns {}
set tile_base_dbu {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    set box [$inst getBBox]
    lappend columns [list [$box xMin] [$box xMax]]
    lappend tile_base_dbu [$box yMin]
  }
}
set columns [lsort -integer -index 0 -unique $columns]
set channels {}
foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
  if {[lindex $right 0] > [lindex $left 1]} {
    lappend channels [list [lindex $left 1] [lindex $right 0]]
  }
}
if {[llength $channels] < 2} {
  error "pdn: found [llength $channels] channels between $macro_master columns"
}
set core_box [$block getCoreArea]
set channel_center [expr {(([lindex $channels 0 0] + [lindex $channels 0 1]) / 2.0 - [$core_box xMin]) / $dbu}]
set tile_pitch [expr {([lindex $channels 1 0] - [lindex $channels 0 0]) / double($dbu)}]
set channel_rows [expr {([lindex $channels 0 1] - [lindex $channels 0 0]) / double($dbu) - 2 * $macro_keepout}]
set tile_base_y [expr {[tcl::mathfunc::min {*}$tile_base_dbu] / double($dbu)}]

# Five M7 pairs per tile, one of them centred in the channel. Offsets count
# from the core's edge.
set m7_pair_half 0.336
set m7_pitch  [expr {$tile_pitch / 5.0}]
set m7_offset [expr {fmod($channel_center - $m7_pair_half, $m7_pitch)}]
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch $m7_pitch -offset $m7_offset

# The channel's rows end at the macros' halos, so they reach no strap but
# those over the channel. Further pairs over the channel keep each rail
# within a few microns of a via stack and share the stacks' current, which
# run 004 showed to be most of the drop next to the macros.
set channel_pairs 3
set channel_step [expr {$channel_rows / $channel_pairs}]
for {set pair 0} {$pair < $channel_pairs} {incr pair} {
  set position [expr {($pair - ($channel_pairs - 1) / 2.0) * $channel_step}]
  if {abs($position) < $channel_step / 2.0} {
    continue
  }
  set offset [expr {fmod($channel_center + $position - $m7_pair_half, $tile_pitch)}]
  add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch $tile_pitch -offset $offset
}

# The mesh runs twice as dense over the tiles as over the spine
set core_box  [$block getCoreArea]
set core_lly  [expr {[$core_box yMin] / double($dbu)}]
set core_ury  [expr {[$core_box yMax] / double($dbu)}]
set spine_top [expr {$tile_base_y - $macro_keepout}]
set tile_pitch_m8  8.0
set spine_pitch_m8 16.0
set spine_straps [expr {int(($spine_top - $core_lly) / $spine_pitch_m8)}]
set tile_offset  [expr {$spine_straps * $spine_pitch_m8 + 2.0}]
set tile_straps  [expr {int(($core_ury - $core_lly - $tile_offset) / $tile_pitch_m8) + 1}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch $spine_pitch_m8 -offset 2.0 \
  -number_of_straps $spine_straps
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch $tile_pitch_m8 -offset $tile_offset \
  -number_of_straps $tile_straps

# Each rail's bumps stand 50 um apart, so every fifth M9 pair lies under a bump
set m9_pitch  10.0
set m9_offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch $m9_pitch -offset $m9_offset

# V6 and V8 cuts need wider pitches than the via rules give
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# M5 straps cross the macros' M4 rails, and M6 straps over the macro join
# them to the core's M7 straps. M6 stays off the cells, because the rails'
# stacked vias to M7 cannot pass under it.
define_pdn_grid -name macro -macro -cells $macro_master -voltage_domains CORE \
  -halo [list $macro_keepout $macro_keepout $macro_keepout $macro_keepout] -grid_over_boundary
add_pdn_stripe -grid macro -layer M5 -width 0.12 -spacing 0.36 -pitch 2.4 -offset 1.0
add_pdn_stripe -grid macro -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}
add_pdn_connect -grid macro -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# ----------------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------------

# The chip's bumps stand over the block 50 um apart on each rail, with the
# VSS array offset by half a pitch both ways. Each bump lands on the M9 strap
# of its rail beneath it, and three points along the strap stand for its pad.
# Sign-off takes these points as the grid's sources.
proc strap_centers {net_name layer_name} {
  set block [ord::get_db_block]
  set centers {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name} {
        lappend centers [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  return [lsort -integer -unique $centers]
}

proc nearest {values target} {
  set best [lindex $values 0]
  foreach value $values {
    if {abs($value - $target) < abs($best - $target)} {
      set best $value
    }
  }
  return $best
}

set bump_pitch [expr {int(50.0 * $dbu)}]
set pad_points [list [expr {int(-6.0 * $dbu)}] 0 [expr {int(6.0 * $dbu)}]]
set bump_margin [expr {int(8.0 * $dbu)}]
set core_box [$block getCoreArea]
set center_x [expr {([$core_box xMin] + [$core_box xMax]) / 2}]
set center_y [expr {([$core_box yMin] + [$core_box yMax]) / 2}]
set vdd_straps [strap_centers VDD M9]
set vss_straps [strap_centers VSS M9]
set sources [open $results_dir/power_sources.toml w]
puts $sources "# ----------------------------------------------------------------------------"
puts $sources "# power_sources.toml    Bump feed points on the M9 straps"
puts $sources "# ----------------------------------------------------------------------------"
puts $sources ""
puts $sources "# Generated by flow/pdn.tcl with the power grid. The committed copy in signoff/"
puts $sources "# must equal the one the floorplan stage writes (make check-floorplan)."
puts $sources "\[power\]"
foreach {net straps offset} [list VDD $vdd_straps 0 VSS $vss_straps [expr {$bump_pitch / 2}]] {
  set points {}
  set first_x [expr {$center_x + $offset - $bump_pitch * (($center_x + $offset - [$core_box xMin]) / $bump_pitch)}]
  set first_y [expr {$center_y + $offset - $bump_pitch * (($center_y + $offset - [$core_box yMin]) / $bump_pitch)}]
  for {set x $first_x} {$x <= [$core_box xMax] - $bump_margin} {incr x $bump_pitch} {
    if {$x < [$core_box xMin] + $bump_margin} {
      continue
    }
    set strap_x [nearest $straps $x]
    for {set y $first_y} {$y <= [$core_box yMax] - $bump_margin} {incr y $bump_pitch} {
      if {$y < [$core_box yMin] + $bump_margin} {
        continue
      }
      foreach step $pad_points {
        lappend points [format {["M9", %.3f, %.3f]} [expr {$strap_x / double($dbu)}] [expr {($y + $step) / double($dbu)}]]
      }
    }
  }
  puts $sources "sources.$net = \[\n  [join $points ",\n  "]\n\]"
}
close $sources
