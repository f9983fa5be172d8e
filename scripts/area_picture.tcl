# Picture of one area of a routed database, with some instances highlighted
#
# Run headless: QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit scripts/area_picture.tcl
# with PICTURE_DB (an .odb), PICTURE_AREA ("x0 y0 x1 y1" in um), PICTURE_CELLS (glob patterns of
# instance names to highlight), PICTURE_RESOLUTION (um a pixel) and PICTURE_OUT (a .png). Only
# instances and their outlines are drawn, no metal.
foreach name {PICTURE_DB PICTURE_AREA PICTURE_CELLS PICTURE_RESOLUTION PICTURE_OUT} {
  if {![info exists ::env($name)]} {
    error "area_picture: $name is not set"
  }
}
read_db $::env(PICTURE_DB)
set highlighted 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  foreach pattern $::env(PICTURE_CELLS) {
    if {[string match $pattern $name]} {
      gui::highlight_inst $name 0
      puts "area_picture: $name at [$inst getLocation]"
      incr highlighted
      break
    }
  }
}
if {$highlighted == 0} {
  error "area_picture: no instance matches $::env(PICTURE_CELLS)"
}
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
save_image -area $::env(PICTURE_AREA) -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_OUT)
puts "area_picture: wrote $::env(PICTURE_OUT), $highlighted instances highlighted"
