# Layout picture from a DEF, drawn by OpenROAD's viewer (openroad -no_init -exit picture.tcl)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The viewer draws only from within its own event loop
set draw {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Layers/Metal1" visible false
  gui::set_display_controls "Layers/TopMetal2" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Pins" visible false
  if {[info exists ::env(PICTURE_NETS)] && $::env(PICTURE_NETS)} {
    gui::set_display_controls "Nets/*" visible true
  } else {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Power" visible true
  }
  gui::set_display_controls "Misc/Instances/Names" visible false
  # Cells named by PICTURE_HIGHLIGHT, such as the spare clusters, stand out in the first highlight colour
  if {[info exists ::env(PICTURE_HIGHLIGHT)]} {
    foreach pattern $::env(PICTURE_HIGHLIGHT) {
      select -type Inst -name $pattern -highlight 0
    }
  }
  if {[info exists ::env(PICTURE_NET_HIGHLIGHT)]} {
    foreach pattern $::env(PICTURE_NET_HIGHLIGHT) {
      select -type Net -name $pattern -highlight 1
    }
  }
  # PICTURE_AREA (x1 y1 x2 y2 in um) draws a window of the layout instead of all of it
  if {[info exists ::env(PICTURE_AREA)]} {
    lassign $::env(PICTURE_AREA) x1 y1 x2 y2
    save_image -area [list $x1 $y1 $x2 $y2] -resolution [expr {double($x2 - $x1) / $::env(PICTURE_WIDTH)}] $::env(PICTURE_PNG)
  } else {
    set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
    save_image -resolution [expr {$width / $::env(PICTURE_WIDTH)}] $::env(PICTURE_PNG)
  }
}
gui::show $draw false
