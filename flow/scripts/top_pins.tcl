# Pins of track_core, by port name, on the edges that their logic faces

source $::env(TOP_FLOORPLAN_TCL)
lassign $::floorplan(die) die_x1 die_y1 die_x2 die_y2
lassign $::floorplan(keepout) keep_x1 keep_y1 keep_x2 keep_y2
lassign $::floorplan(pll_origin) pll_x pll_y
set side $::floorplan(partition_side)
set partition_x $::floorplan(partition_x)
set partition_y $::floorplan(partition_y)

proc ports {pattern} {
  set names {}
  foreach port [get_ports -quiet $pattern] {
    lappend names [get_full_name $port]
  }
  if {$names eq {}} {
    error "top_pins: no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

# Spreads the ports evenly from one end of a stretch of an edge to the other, in the given order
proc place_along {names edge from to} {
  lassign $::floorplan(die) x1 y1 x2 y2
  set layer [expr {$edge in {south north} ? "met2" : "met3"}]
  set step [expr {($to - $from) / double([llength $names])}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    switch $edge {
      south {set location [list $position $y1]}
      north {set location [list $position $y2]}
      west {set location [list $x1 $position]}
      east {set location [list $x2 $position]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# hits: bit 64s + 32m + c under sector s, east of the PLL's status pins and sector 0's scan inputs
set pll_pins_x2 [expr {$keep_x2 + 20}]
set hits_x1 {}
foreach x $partition_x {
  lappend hits_x1 [expr {max($x + 10, $pll_pins_x2 + 30)}]
}
set hit_bits [ports hit_data*]
foreach x $partition_x x1 $hits_x1 sector {0 1 2 3} {
  set bits [lrange $hit_bits [expr {64 * $sector}] [expr {64 * $sector + 63}]]
  place_along $bits south $x1 [expr {$x + $side - 10}]
}
set middle_channel [expr {[lindex $partition_x 1] + $side}]
place_along [concat [ports hit_start] [ports hit_valid]] south $middle_channel [lindex $partition_x 2]

# PLL: the reference straight under its REF pin, straps and status just east of the keep-out
set pll_master [[ord::get_db] findMaster $::floorplan(pll_master)]
set ref_box [[lindex [[$pll_master findMTerm REF] getMPins] 0] getBBox]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set ref_x [expr {$pll_x + ([$ref_box xMin] + [$ref_box xMax]) / 2.0 / $dbu}]
place_pin -pin_name [ports clk_ref] -layer met2 -location [list $ref_x $die_y1] -force_to_die_boundary
place_along [concat [ports pll_cfg*] [ports pll_lock]] south $keep_x2 $pll_pins_x2

# scan inputs: chains 2s and 2s+1 run through sector s, so they enter west of its hits
set scan_bits [ports scan_in*]
foreach x1 $hits_x1 sector {0 1 2 3} {
  set bits [lrange $scan_bits [expr {2 * $sector}] [expr {2 * $sector + 1}]]
  place_along $bits south [expr {$x1 - 22}] [expr {$x1 - 14}]
}

# neighbour links beside the partition row, test and reset ports south of the west link
set link_y1 [expr {$partition_y + 100}]
set link_y2 [expr {$partition_y + $side - 100}]
place_along [concat [ports west_rx_data*] [ports west_tx_data*]] west $link_y1 $link_y2
place_along [concat [ports east_rx_data*] [ports east_tx_data*]] east $link_y1 $link_y2
place_along [concat [ports test_clk] [ports test_mode] [ports scan_en] [ports rst_n]] west $partition_y $link_y1

# north edge: scan outputs at the west end, then track words, then the register port
set north_x1 [lindex $partition_x 0]
set north_x2 [expr {[lindex $partition_x end] + $side}]
set north_middle [expr {($north_x1 + $north_x2) / 2}]
place_along [ports scan_out*] north [expr {max(10.0, $north_x1 - 80)}] $north_x1
place_along [concat [ports trk_start] [ports trk_valid*] [ports trk_data*]] north $north_x1 [expr {$north_middle - 20}]
place_along [concat [ports reg_req] [ports reg_write] [ports reg_addr*] [ports reg_wdata*] [ports reg_ack] \
  [ports reg_rdata*]] north [expr {$north_middle + 20}] $north_x2

# The PLL's reference, straps and lock run straight between port and PLL pin, so no buffer is put on them.
set_dont_touch [get_nets -of_objects [get_ports {clk_ref pll_cfg[*] pll_lock}]]

# every port must have a pin now
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {$unplaced ne {}} {
  error "top_pins: [llength $unplaced] ports have no pin, such as [lrange $unplaced 0 4]"
}
