# Keep-out, channel blockages, rows and taps of track_core

source $::env(TOP_FLOORPLAN_TCL)
set block [ord::get_db_block]

proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# PLL keep-out: no cells
lassign $::floorplan(keepout) keep_x1 keep_y1 keep_x2 keep_y2
lassign $::floorplan(core) core_x1 core_y1 core_x2 core_y2
create_blockage -region [list [expr {max($keep_x1, $core_x1)}] [expr {max($keep_y1, $core_y1)}] $keep_x2 $keep_y2]

# Rows that cross a box are cut back to its west and east edges
proc cut_rows {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= [to_dbu $x1] || [$box xMin] >= [to_dbu $x2]
        || [$box yMax] <= [to_dbu $y1] || [$box yMin] >= [to_dbu $y2]} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set origin_y [$box yMin]
    set orient [$row getOrient]
    set west_sites [expr {([to_dbu $x1] - [$box xMin]) / $site_width}]
    set east_start [expr {[$box xMin] + int(ceil(double([to_dbu $x2] - [$box xMin]) / $site_width)) * $site_width}]
    set east_sites [expr {([$box xMax] - $east_start) / $site_width}]
    set west_start [$box xMin]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $west_start $origin_y $orient HORIZONTAL $west_sites $site_width
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $origin_y $orient HORIZONTAL $east_sites $site_width
    }
  }
}

# Rows under the keep-out are cut away, so that no followpin rail of the core grid is drawn over it. They
# start a site clear of its east edge: a cell abutting the halo's met1 obstruction broke met1 spacing.
cut_rows $keep_x1 $keep_y1 [expr {$keep_x2 + 0.46}] $keep_y2

# The gap between the SRAM rows carries every port 0 pin of both rows. Logic
# placed there (the register port's read logic) left global routing short of
# tracks, so a soft blockage keeps it out. The rows stay for the buffers that
# the read data pins need, whose drive limit no wire out of the gap meets.
create_blockage -region $::floorplan(sram_row_gap) -soft

# PLL keep-out: no core signal wires and no core grid. The PLL's signal pins are on met2 and met3, so those
# layers and met1 keep a corridor from each pin to the halo's edge; met4 and met5 are closed over all of it.
foreach box $::floorplan(halo_obstructions) {
  foreach layer {met1 met2 met3} {
    create_obstruction -region $box -layer $layer -except_pg
  }
}
foreach layer {met4 met5} {
  create_obstruction -region $::floorplan(keepout) -layer $layer -except_pg
}

# The placer fills SRAM column channels with logic, and global routing then overflows at their mouths.
# Soft blockages keep cells out of the channels and out of a mouth at each end.
set mouth 20.0
foreach channel $::floorplan(sram_channels) {
  lassign $channel x1 y1 x2 y2
  create_blockage -region [list $x1 [expr {$y1 - $mouth}] $x2 [expr {$y2 + $mouth}]] -soft
}

# The channels between partitions lead the band's nets north and south, and the middle one's south mouth
# ran a track over in global routing with window and repair cells placed round it. They get the same soft
# blockage and mouths as the SRAM columns.
set side $::floorplan(partition_side)
set partition_y $::floorplan(partition_y)
foreach west [lrange $::floorplan(partition_x) 0 end-1] east [lrange $::floorplan(partition_x) 1 end] {
  create_blockage -region [list [expr {$west + $side}] [expr {$partition_y - $mouth}] $east \
    [expr {$partition_y + $side + $mouth}]] -soft
}

# The routing cells along the partitions' south and north edges carry the wires into the window and mask
# pins, and with cells in them one of these ran a track over in global routing near a channel mouth (fpB to
# fpI, run 14). A soft blockage one routing cell deep keeps the placer's cells out of both strips.
set strip 6.9
set row_x1 [lindex $::floorplan(partition_x) 0]
set row_x2 [expr {[lindex $::floorplan(partition_x) end] + $side}]
create_blockage -region [list $row_x1 [expr {$partition_y - $strip}] $row_x2 $partition_y] -soft
create_blockage -region [list $row_x1 [expr {$partition_y + $side}] $row_x2 [expr {$partition_y + $side + $strip}]] -soft

# taps
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME)
