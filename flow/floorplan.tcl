# ----------------------------------------------------------------------------
# floorplan.tcl    Outline, rows, macros, pins, scan swap, grid
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_verilog $::env(DESIGN_NETLIST)
link_design $design_top
source $platform_dir/setRC.tcl
read_sdc $::env(DESIGN_SDC)
set_dont_use $dont_use_cells

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Measured area
# ----------------------------------------------------------------------------

# Flip-flops are counted at the area of their scan twins
set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq $macro_master} {
      lappend macros $inst
    }
    continue
  }
  if {[regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> base suffix]
      && [dict exists $scan_twins $base]} {
    set master [$db findMaster [dict get $scan_twins $base]$suffix]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width  [expr {[$site getWidth] / double($dbu)}]
set row_height  [expr {[$site getHeight] / double($dbu)}]
set macro_cell  [$db findMaster $macro_master]
set macro_width  [expr {[$macro_cell getWidth] / double($dbu)}]
set macro_height [expr {[$macro_cell getHeight] / double($dbu)}]

# A tile is two macro columns facing a channel, on a pitch of whole sites
set tile_pitch [expr {ceil((2 * $macro_width + $channel_width) / $site_width) * $site_width}]
set tile_rows_height [expr {[llength $tile_rows] * ($macro_height + $macro_row_gap) - $macro_row_gap}]
set min_width  [expr {$west_strip_width + $bank_count * $tile_pitch}]
set min_height [expr {$spine_height + 2 * $macro_keepout + $tile_rows_height + $north_band_height}]

# Growth beyond the tiles' own size goes to the west strip and the spine
set needed_area [expr {($cell_area * $cell_area_growth + $macro_area) / $target_utilization}]
set scale [expr {max(1.0, sqrt($needed_area / ($min_width * $min_height)))}]
set core_width  [expr {ceil($min_width * $scale / $site_width) * $site_width}]
set core_height [expr {ceil($min_height * $scale / $row_height) * $row_height}]
set west_strip  [expr {$core_width - $bank_count * $tile_pitch}]
set spine       [expr {$core_height - $north_band_height - 2 * $macro_keepout - $tile_rows_height}]
set aspect      [expr {max($core_width, $core_height) / min($core_width, $core_height)}]

puts [format "Cell area         %10.1f um2 (scan flip-flops included)" $cell_area]
puts [format "Macro area        %10.1f um2 (%d macros)" $macro_area [llength $macros]]
puts [format "Core              %10.3f x %.3f um, aspect %.3f" $core_width $core_height $aspect]
puts [format "West strip        %10.3f um" $west_strip]
puts [format "Spine             %10.3f um" $spine]
puts [format "Utilization       %10.1f %% at floorplan" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
if {[llength $macros] != $bank_count * 2 * [llength $tile_rows]} {
  error "expected [expr {$bank_count * 2 * [llength $tile_rows]}] $macro_master macros, found [llength $macros]"
}
if {$aspect > $max_aspect} {
  error "core aspect $aspect exceeds $max_aspect"
}

set core_llx $die_margin
set core_lly $die_margin
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
initialize_floorplan -site $site_name \
  -die_area  [list 0 0 [expr {$core_urx + $die_margin}] [expr {$core_ury + $die_margin}]] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macro tiles
# ----------------------------------------------------------------------------

# West columns are mirrored so that every macro's pins open into its channel
set track_step 0.048
set tile_base_y [expr {ceil(($core_lly + $spine + $macro_keepout) / $track_step) * $track_step}]
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {gen_bank\\?\[([0-9]+)\\?\][./]u_bank[./](u_[a-z]+[0-9])[./]} $name -> bank role]} {
    error "macro $name is not inside a bank"
  }
  set placed 0
  foreach row_index {0 1 2} {
    set column [lsearch -exact [lindex $tile_rows $row_index] $role]
    if {$column < 0} {
      continue
    }
    set x [expr {$core_urx - ($bank_count - $bank) * $tile_pitch}]
    if {$column == 0} {
      set orientation MY
    } else {
      set x [expr {$x + $tile_pitch - $macro_width}]
      set orientation R0
    }
    set y [expr {$tile_base_y + $row_index * ($macro_height + $macro_row_gap)}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set placed 1
  }
  if {!$placed} {
    error "macro $name has no place in the tile"
  }
}

# Rows are cut around each macro, and the cut is its keep-out
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_keepout -halo_width_y $macro_keepout

# ----------------------------------------------------------------------------
# Scan flip-flops
# ----------------------------------------------------------------------------

source [file join $flow_dir scan_swap.tcl]

# ----------------------------------------------------------------------------
# Input queue bands
# ----------------------------------------------------------------------------

# Each bank's input queue registers are fenced into a band of the spine just
# below their tile, where the plan puts them. Left free, the placer pulled
# the queues up to 110 um west toward the command pins, away from the logic
# that reads them. The band is sized from the registers' area.
for {set bank_index 0} {$bank_index < $bank_count} {incr bank_index} {
  set members {}
  set member_area 0.0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string first "gen_bank\[$bank_index\].$input_queue_prefix" $name] == 0} {
      lappend members $inst
      set master [$inst getMaster]
      set member_area [expr {$member_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  set tile_x    [expr {$core_urx - ($bank_count - $bank_index) * $tile_pitch}]
  set band_top  [expr {$tile_base_y - $macro_keepout}]
  set band_rows [expr {ceil($member_area / $input_queue_density / $tile_pitch / $row_height)}]
  set band_bottom [expr {$band_top - $band_rows * $row_height}]
  set region [odb::dbRegion_create $block "bank${bank_index}_input_queue"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($tile_x * $dbu)}] [expr {round($band_bottom * $dbu)}] \
    [expr {round(($tile_x + $tile_pitch) * $dbu)}] [expr {round($band_top * $dbu)}]
  set group [odb::dbGroup_create $region "bank${bank_index}_input_queue"]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "Input queue band  %10d registers of bank %d in %.2f um" [llength $members] $bank_index \
    [expr {$band_top - $band_bottom}]]
}

# ----------------------------------------------------------------------------
# Response egress band
# ----------------------------------------------------------------------------

# The egress buffers and response port registers are fenced into a band along
# the west edge, beside the response pins, as the plan's west strip holds
# them. Left free, each bank's buffer followed its bank east, and the pick of
# two responses had to reach across the die.
set members {}
set member_area 0.0
foreach inst [$block getInsts] {
  if {[string first $response_egress_prefix [$inst getName]] == 0} {
    lappend members $inst
    set master [$inst getMaster]
    set member_area [expr {$member_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set band_bottom [expr {$tile_base_y}]
set band_top    [expr {$tile_base_y + $tile_rows_height}]
set band_width  [expr {ceil($member_area / $response_egress_density / ($band_top - $band_bottom) / $site_width) * $site_width}]
set region [odb::dbRegion_create $block response_egress]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($core_llx * $dbu)}] [expr {round($band_bottom * $dbu)}] \
  [expr {round(($core_llx + $band_width) * $dbu)}] [expr {round($band_top * $dbu)}]
set group [odb::dbGroup_create $region response_egress]
foreach inst $members {
  $group addInst $inst
}
puts [format "Egress band       %10d registers in %.2f um" [llength $members] $band_width]

# ----------------------------------------------------------------------------
# Free egress band
# ----------------------------------------------------------------------------

# The free egress is fenced into the north band, under the free port's pins.
# Left free, its queue settled in the middle of the die, where the six banks'
# free words meet, and the port's ready reached its clock gate over 190 um of
# wire against 45% of the period.
set members {}
set member_area 0.0
foreach inst [$block getInsts] {
  if {[string first $free_egress_prefix [$inst getName]] == 0} {
    lappend members $inst
    set master [$inst getMaster]
    set member_area [expr {$member_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set band_bottom [expr {ceil(($tile_base_y + $tile_rows_height + $macro_keepout - $core_lly) / $row_height) * $row_height + $core_lly}]
set band_top    $core_ury
set band_width  [expr {ceil($member_area / $free_egress_density / ($band_top - $band_bottom) / $site_width) * $site_width}]
set middle_x    [expr {($core_urx + $die_margin) / 2.0}]
set band_left   [expr {round(($middle_x - $band_width / 2.0 - $core_llx) / $site_width) * $site_width + $core_llx}]
set region [odb::dbRegion_create $block free_egress]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($band_left * $dbu)}] [expr {round($band_bottom * $dbu)}] \
  [expr {round(($band_left + $band_width) * $dbu)}] [expr {round($band_top * $dbu)}]
set group [odb::dbGroup_create $region free_egress]
foreach inst $members {
  $group addInst $inst
}
puts [format "Free egress band  %10d cells in %.2f x %.2f um" [llength $members] $band_width \
  [expr {$band_top - $band_bottom}]]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Clocks sit at the middle of the south edge, below the spine
set middle [expr {($core_urx + $die_margin) / 2.0}]
set offset -2.0
foreach clock $clock_ports {
  place_pin -pin_name $clock -layer $pin_layer_vertical -location [list [expr {$middle + $offset}] 0] \
    -force_to_die_boundary
  set offset [expr {$offset + 4.0}]
}
place_pins_by_edge

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

source [file join $flow_dir pdn.tcl]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

report_design_area
write_db  $results_dir/2_floorplan.odb
write_def $results_dir/2_floorplan.def
