# ----------------------------------------------------------------------------
# picture.tcl    Small PNG of a layout from its DEF
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef
             asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef} {
  read_lef $platform_dir/lef/$lef
}
read_def $::env(PICTURE_DEF)

# The image is drawn inside the viewer, which runs this once it is up
proc draw_picture {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Layers/M8" visible false
  gui::set_display_controls "Layers/M9" visible false
  gui::set_display_controls "Layers/V7" visible false
  gui::set_display_controls "Layers/V8" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  # Instances named in change lists (ECO rounds' changes.tsv, one file a
  # highlight group, in order) are drawn in that group's colour
  if {[info exists ::env(PICTURE_CHANGES)]} {
    set group 0
    foreach file $::env(PICTURE_CHANGES) {
      set channel [open $file]
      gets $channel
      while {[gets $channel line] >= 0} {
        set name [lindex [split $line "\t"] 0]
        if {[[ord::get_db_block] findInst $name] ne "NULL"} {
          gui::highlight_inst $name $group
        }
      }
      close $channel
      incr group
    }
  }
  gui::fit
  # Microns a pixel: the run records keep a small picture
  set resolution 0.35
  if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
  }
  save_image -resolution $resolution $::env(PICTURE_PNG)
}
gui::show draw_picture false
