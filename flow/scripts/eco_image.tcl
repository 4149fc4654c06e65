# Picture of a changed top: its cells, with the spares that the change uses and the nets it
# routed again highlighted

# The graphical mode, which alone takes display controls, stays open after an error: leave on any.
if {[catch {
  foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
  }
  read_def $::env(IMAGE_DEF)

  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  set file [open $::env(IMAGE_USED)]
  set used [regexp -all -inline {"(spare_[^"]+)": \{} [read $file]]
  close $file
  foreach {match name} $used {
    select -type Inst -name $name -highlight 0
  }
  set file [open $::env(IMAGE_NETS)]
  foreach name [split [string trim [read $file]] "\n"] {
    select -type Net -name $name -highlight 1
  }
  close $file
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
  save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
  # a closer view (area in um), where the spares show at their size
  if {[info exists ::env(IMAGE_ZOOM_PNG)] && $::env(IMAGE_ZOOM_PNG) ne ""} {
    save_image -area $::env(IMAGE_ZOOM_AREA) -width $::env(IMAGE_WIDTH) $::env(IMAGE_ZOOM_PNG)
  }
} message]} {
  puts stderr "eco_image: $message"
  exit 1
}
exit
