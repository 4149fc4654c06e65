# Feed points of track_core's supplies, drawn once the grid exists

source $::env(TOP_FLOORPLAN_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Adds one block pin of a supply net over a box in database units
proc feed_point {net layer box} {
  set block [$net getBlock]
  set bterm [$block findBTerm [$net getName]]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net [$net getName]]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer {*}$box
  $pin setPlacementStatus FIRM
}

# PLL supply: straps from its pins to own feed points on the die edge
foreach strap $::floorplan(pll_straps) {
  lassign $strap net_name layer_name box feed
  set net [$block findNet $net_name]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set wire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $wire $layer {*}[lmap value $box {expr {round($value * $dbu)}}] STRIPE
  feed_point $net $layer [lmap value $feed {expr {round($value * $dbu)}}]
}

# Core feed points: the die-edge end of every met5 strap (west and east) and met4 strap (south and north).
# The pads will join there, so IR drop is judged from the edge inward.
set feed [expr {round(5.0 * $dbu)}]
lassign [lmap value $::floorplan(die) {expr {round($value * $dbu)}}] die_x1 die_y1 die_x2 die_y2
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set feeds 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      set ends {}
      if {[$layer getName] eq "met5"} {
        if {[$box xMin] == $die_x1} {
          lappend ends [list $die_x1 [$box yMin] [expr {$die_x1 + $feed}] [$box yMax]]
        }
        if {[$box xMax] == $die_x2} {
          lappend ends [list [expr {$die_x2 - $feed}] [$box yMin] $die_x2 [$box yMax]]
        }
      } elseif {[$layer getName] eq "met4"} {
        if {[$box yMin] == $die_y1} {
          lappend ends [list [$box xMin] $die_y1 [$box xMax] [expr {$die_y1 + $feed}]]
        }
        if {[$box yMax] == $die_y2} {
          lappend ends [list [$box xMin] [expr {$die_y2 - $feed}] [$box xMax] $die_y2]
        }
      }
      foreach end $ends {
        feed_point $net $layer $end
        incr feeds
      }
    }
  }
  if {$feeds == 0} {
    error "top_feeds: no strap of $net_name reaches the die edge"
  }
  puts "top_feeds: $net_name fed at $feeds points on the die edge"
}
