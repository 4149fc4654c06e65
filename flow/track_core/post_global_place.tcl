# After global placement: scan chains, then the spare groups by the data flow

set scripts [file join [file dirname [file normalize [info script]]] .. scripts]
source [file join $scripts top_scan_stitch.tcl]
source [file join $scripts spare_cells.tcl]
source $::env(TOP_FLOORPLAN_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set plan [spare_read_plan $::env(SPARE_PLAN)]
set core [$block getCoreArea]
set core_um [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]

# The keep-out, the corner of the south band where the clock root and the
# first levels of the tree leave the PLL, and the strips of the south and mask
# bands along the partition row, where the window and mask wires enter the
# partitions. A mask group at the mask registers' middle, 30 um above the
# partitions, left global routing a track over there (run 17).
set side $::floorplan(partition_side)
set south_top [lindex $::floorplan(band_south) 1]
set mask_bottom [lindex $::floorplan(band_mask) 0]
set die_right [lindex $::floorplan(die) 2]
set entry_strip 60.0
set root_corner [list 0 0 [expr {[lindex $::floorplan(keepout) 2] + 60.0}] $south_top]
set south_strip [list 0 [expr {$south_top - $entry_strip}] $die_right $south_top]
set mask_strip [list 0 $mask_bottom $die_right [expr {$mask_bottom + $entry_strip}]]
set forbidden [spare_forbidden $block 2.0 [list $::floorplan(keepout) $root_corner $south_strip $mask_strip]]

# Sector of an x position: the middle of each channel between partitions divides them
set sector_bounds {}
foreach west [lrange $::floorplan(partition_x) 0 end-1] east [lrange $::floorplan(partition_x) 1 end] {
  lappend sector_bounds [expr {($west + $side + $east) / 2.0}]
}
proc sector_of {x bounds} {
  set sector 0
  foreach bound $bounds {
    if {$x >= $bound} {
      incr sector
    }
  }
  return $sector
}

# Registers by the group that serves them
set members [dict create]
set west_edge [lindex $::floorplan(partition_x) 0]
set east_edge [expr {[lindex $::floorplan(partition_x) end] + $side}]
set mask_top [lindex $::floorplan(band_mask) 1]
set north_bottom [lindex $::floorplan(band_north) 0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm CLK] eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set unit [lindex [split [$inst getName] .] 0]
  set sector [sector_of $x $sector_bounds]
  if {$unit in {u_hit_port u_window} && $y < $south_top} {
    dict lappend members south_$sector [list $x $y]
  } elseif {$unit eq "u_hit_port" && $x < $west_edge} {
    dict lappend members west [list $x $y]
  } elseif {$unit eq "u_hit_port" && $x > $east_edge} {
    dict lappend members east [list $x $y]
  } elseif {$unit eq "u_mask_reader" && $y >= $mask_bottom && $y < $mask_top} {
    dict lappend members mask_$sector [list $x $y]
  } elseif {$unit eq "u_mask_reader" && $y >= $north_bottom} {
    dict lappend members north_$sector [list $x $y]
  }
}

# Groups at the register port's and the merger's logic in the north band,
# each at the middle of one half of the unit's cells there by x
set anchors [dict create]
set north_box [list 0 $north_bottom $die_right [lindex $::floorplan(die) 3]]
foreach {prefix pattern} {port u_registers.* merger u_merger.*} {
  set index 0
  foreach middle [spare_cell_means $block $pattern $north_box 2] {
    dict set anchors ${prefix}_$index [spare_claim_anchor $plan ${prefix}_$index $middle $core_um forbidden]
    incr index
  }
}

# Each other group at the middle of its registers
foreach group [dict get $plan groups] {
  if {[dict exists $anchors $group]} {
    continue
  }
  if {![dict exists $members $group]} {
    error "spare_cells: no registers for group $group"
  }
  set points [dict get $members $group]
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set middle [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  dict set anchors $group [spare_claim_anchor $plan $group $middle $core_um forbidden]
  puts [format "spare_cells: %s serves %d registers about (%.1f, %.1f)" $group [llength $points] {*}$middle]
}

spare_place_plan $block $plan $anchors [spare_clock_root $block $::env(CLOCK_ROOT)]
