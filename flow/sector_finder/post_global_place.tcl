# After global placement: scan chains, then the spare groups

set scripts [file join [file dirname [file normalize [info script]]] .. scripts]
source [file join $scripts scan_stitch.tcl]
source [file join $scripts spare_cells.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set plan [spare_read_plan $::env(SPARE_PLAN)]
set core [$block getCoreArea]
set core_um [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
lassign $core_um core_x0 core_y0 core_x1 core_y1
set forbidden [spare_forbidden $block 0 {}]
set anchors [dict create]

# A grid over the fabric, which fills the core
set grid 4
for {set row 0} {$row < $grid} {incr row} {
  for {set column 0} {$column < $grid} {incr column} {
    set x [expr {$core_x0 + ($column + 0.5) * ($core_x1 - $core_x0) / $grid}]
    set y [expr {$core_y0 + ($row + 0.5) * ($core_y1 - $core_y0) / $grid}]
    set group grid_${row}_${column}
    dict set anchors $group [spare_claim_anchor $plan $group [list $x $y] $core_um forbidden]
  }
}

# Two groups along each pin edge, at the middle of each half of its pins
# (window hits in the south, mask rows in the north), just inside the core
foreach side {south north} {
  set positions {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$bterm getBBox]
    set y [expr {[$box yMin] / double($dbu)}]
    if {($side eq "south" && $y < $core_y0) || ($side eq "north" && $y > $core_y1 - 1.0)} {
      lappend positions [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  if {[llength $positions] < 2} {
    error "spare_cells: [llength $positions] pins on the $side edge"
  }
  set positions [lsort -real $positions]
  set half [expr {[llength $positions] / 2}]
  foreach index {0 1} part [list [lrange $positions 0 [expr {$half - 1}]] [lrange $positions $half end]] {
    set group ${side}_$index
    set half_height [lindex [spare_group_size $plan $group] 1]
    set y [expr {$side eq "south" ? $core_y0 + 2 * $half_height : $core_y1 - 2 * $half_height}]
    set x [expr {[tcl::mathop::+ {*}$part] / double([llength $part])}]
    dict set anchors $group [spare_claim_anchor $plan $group [list $x $y] $core_um forbidden]
  }
}

spare_place_plan $block $plan $anchors [spare_clock_root $block $::env(CLOCK_ROOT)]
