# ----------------------------------------------------------------------------
# settings.tcl    Layout settings and libraries, by stage
# ----------------------------------------------------------------------------

set flow_dir     [file dirname [file normalize [info script]]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set results_dir  $::env(FLOW_RESULTS)
set design_top   refcount_tracker

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set lef_files [list \
  $platform_dir/lef/asap7_tech_1x_201209.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/fakeram_256x128.lef]

set vt_flavors {RVT LVT SLVT}
set corner_libs [dict create]
foreach {corner code} {slow SS fast FF} {
  set files {}
  foreach vt $vt_flavors {
    foreach group {AO OA SIMPLE} {
      lappend files $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_211120.lib.gz
    }
    lappend files $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
    lappend files $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }
  # The macro has one typical view, read at both corners and derated by the SDC
  lappend files $platform_dir/lib/NLDM/fakeram_256x128.lib
  dict set corner_libs $corner $files
}

define_corners slow fast
foreach file $lef_files {
  read_lef $file
}
dict for {corner files} $corner_libs {
  foreach file $files {
    read_liberty -corner $corner $file
  }
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set site_name        asap7sc7p5t
set tap_cell         TAPCELL_ASAP7_75t_R
set port_buffer_cell BUFx2_ASAP7_75t_R
set macro_master     fakeram_256x128
set filler_cells     {}
foreach flavor {R L SL} {
  lappend filler_cells FILLERxp5_ASAP7_75t_$flavor FILLER_ASAP7_75t_$flavor
}

# Weak x1p and xp sizes stay barred. The HB delay cells are freed for hold
# repair alone, because setup repair would take them for buffers.
set dont_use_cells   {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG* *DC_ASAP7*}
set hold_delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Sizes in microns. The core is derived from the measured cell area.
set target_utilization 0.66
set cell_area_growth   1.10
set max_aspect         1.3
set die_margin         1.08
set macro_keepout      2.0
set channel_width      20.0
set spine_height       32.0
set west_strip_width   20.0
set north_band_height  12.0
set bank_count         6
set tap_distance       25

# Stacked macros stand apart by this much, so that the pins at their facing
# ends keep M4 spacing to each other's obstructions
set macro_row_gap      0.576

# Fenced registers and their density: each bank's input queue in the spine,
# the response egress along the west edge, the free egress along the north
# edge
set input_queue_prefix      u_bank.u_input_queue.
set input_queue_density     0.6
set response_egress_prefix  u_response_egress.
set response_egress_density 0.6
set free_egress_prefix      u_free_egress.
set free_egress_density     0.6

# Row order in a tile from south to north, west column first
set tile_rows {
  {u_tag0    u_tag1}
  {u_record0 u_record1}
  {u_tag2    u_tag3}
}

# Pins by edge, with the clocks at the middle of the south edge
set west_ports           {cmd0_* cmd1_* rsp0_* rsp1_*}
set north_ports          {free_*}
set south_ports          {ahb_* scan_* core_rst_n hresetn}
set clock_ports          {core_clk hclk}
set north_window         60.0
set pin_layer_horizontal M4
set pin_layer_vertical   M5

# Pins are placed at the floorplan and again after a first placement
proc place_pins_by_edge {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set middle [expr {[[$block getDieArea] xMax] / 2.0 / $dbu}]
  set_io_pin_constraint -pin_names [port_names $::west_ports] -region left:*
  set_io_pin_constraint -pin_names [port_names $::north_ports] \
    -region top:[expr {$middle - $::north_window / 2}]-[expr {$middle + $::north_window / 2}]
  set_io_pin_constraint -pin_names [port_names $::south_ports] -region bottom:*
  place_pins -hor_layers $::pin_layer_horizontal -ver_layers $::pin_layer_vertical \
    -min_distance 2 -min_distance_in_tracks -corner_avoidance 4
}

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Scan twin of each plain flip-flop, by drive strength
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}
set scan_chains   {core_clk 8 hclk 1}
set scan_enable   scan_en
set scan_in_port  scan_in
set scan_out_port scan_out

# Synchronizer stages keep their plain flip-flops
set scan_exclude  {*.stage1$* *.stage2$* *.stage1 *.stage2}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density 0.70
set place_seed    1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Times in ps, distances in microns
set clock_wire_layer      M5
set clock_buffers         {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer     BUFx16f_ASAP7_75t_L
set clock_max_skew        30
set clock_buffer_distance 100

# Macro clock pins run this far ahead of their bank's registers
set macro_clock_lead      50
set macro_gate_cell       ICGx4_ASAP7_75t_R

# Registers at the end of the longest port paths run this much late: the
# command ports' bank select and credit check, and the free port's ready
set late_clock_registers  {u_command_ingress*.ready_q* u_command_ingress*.credits* u_command_ingress*.bank_valid*
                           u_free_egress.nonempty* u_free_egress.read_pointer*}
set late_clock_delay      25

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Setup is repaired to about 4% under the base period, so that the later
# ECO repairs a tail and not a body of paths (ps, and percent of the limits)
set setup_margin 30
set hold_margin  4

# The port budgets count from the register that the SDC finds at the mean
# clock arrival, and sign-off finds it at each corner, the typical one too,
# which the flow does not load. The free port's inputs reach registers that
# the tree builds late, so they keep this much more hold in the flow (ps).
# In run 005 such a path met hold by 7 ps in the flow, by 2.8 ps at the fast
# corner of sign-off, and missed by 0.5 ps at its typical corner. Given to
# the command ports too (trial 016), it put hold buffers on every fingerprint
# bit beside the command ingress and raised the drop there to 3.8%.
set port_hold_margin  10
set port_hold_inputs  {free_*}
set slew_margin  10
set cap_margin   10

# The closing ECO on extracted wires keeps this much setup in hand (ps),
# because the flow's extraction and sign-off's differ. On one path of the
# revision's first trial sign-off read 9 ps less than the flow.
set eco_setup_margin 10

# Hold slack that the closing ECO leaves above the margins when it takes
# out hold buffers, for the setup repair that follows (ps)
set unpad_reserve 10

# SLVT cells whose paths keep this much setup slack (ps) go back to LVT in
# the closing ECO. The 1.25 GHz revision needs 33 ps more on a path, so this
# leaves its paths alone and keeps the SLVT share for its rounds.
set recover_slack 100


# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set signal_layers        M2-M7
set clock_layers         M4-M7
set bottom_routing_layer M2
set top_routing_layer    M7
set layer_adjustments    {M2 0.5 M3 0.4 M4 0.3 M5 0.2 M6 0.15 M7 0.15}

# ----------------------------------------------------------------------------
# Design loading
# ----------------------------------------------------------------------------

# The scan enable is left free in the flow, so that shift paths get hold
# repair. Each sign-off mode holds it by case analysis.
proc load_stage {odb_file {scan_enable_free 1}} {
  read_db $odb_file
  source $::platform_dir/setRC.tcl

  # The platform gives M8 and M9 no resistance, which stops drop analysis
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

  # Clock wires are estimated on M5, where the tree is routed
  set_wire_rc -clock -layer $::clock_wire_layer

  read_sdc $::env(DESIGN_SDC)
  if {$scan_enable_free} {
    unset_case_analysis [get_ports $::scan_enable]
    add_port_hold_margin
  }
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::signal_layers -clock $::clock_layers

  # Options of the router's own repair, kept with the tool
  if {[info exists ::env(FLOW_TOOL_OPTIONS)]} {
    source $::env(FLOW_TOOL_OPTIONS)
  }
}

# Port budgets count from the mean clock arrival at the registers, which the
# SDC takes when it is read. After the tree it is read again once wires are
# estimated or extracted, or the budgets keep the arrival of an earlier stage.
proc reload_constraints {{scan_enable_free 1}} {
  read_sdc $::env(DESIGN_SDC)
  if {$scan_enable_free} {
    unset_case_analysis [get_ports $::scan_enable]
    add_port_hold_margin
  }
  set_propagated_clock [all_clocks]
}

# The repair view of a stage (scan enable free) also keeps the ports' extra
# hold. Reports and checks read the constraints as sign-off does.
proc add_port_hold_margin {} {
  set inputs [get_ports -filter "direction == input" $::port_hold_inputs]
  set_input_delay {*}$::core_reference -min [expr {-$::port_hold_margin}] $inputs
}
