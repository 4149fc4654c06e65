# Picture of a level: cells, macros and blockages; with IMAGE_ROUTED the signal wires too, never the grid;
# with IMAGE_MARK the instances it names highlighted

# The graphical mode, which alone takes display controls, stays open after an error: leave on any.
if {[catch {
  foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
  }
  read_def $::env(IMAGE_DEF)

  if {[info exists ::env(IMAGE_ROUTED)] && $::env(IMAGE_ROUTED)} {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
  } else {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Layers/*" visible false
  }
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  if {[info exists ::env(IMAGE_MARK)] && $::env(IMAGE_MARK) ne ""} {
    select -type Inst -name $::env(IMAGE_MARK) -highlight 0
  }
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
  save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
} message]} {
  puts stderr "top_image: $message"
  exit 1
}
exit
