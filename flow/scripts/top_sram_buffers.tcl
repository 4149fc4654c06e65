# Buffers beside the mask SRAMs' input pins

# The SRAM's timing tables end at an input slew of 0.04 ns. Every address,
# data, write-enable and chip-select pin gets its own buffer in the first free
# sites a routing cell out from the macro, fixed there before placement, so that the
# pin sees one short wire from a strong driver. The buffer's input load equals
# the pin's, so the nets from the registers see the load they saw before.

source $::env(TOP_FLOORPLAN_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_cell sky130_fd_sc_hd__buf_8
set buffer_master [[ord::get_db] findMaster $buffer_cell]
set ::buffer_width [$buffer_master getWidth]
set ::buffer_height [$buffer_master getHeight]
set buffered_pins {addr0* addr1* din0* web0 csb0 csb1}
# One routing cell out from the macro: the cell beside it carries the wires
# into the side pins, and with the buffers there too it ran a track over.
set ::clearance [expr {round(8.0 * $dbu)}]
set ::search [expr {round(60.0 * $dbu)}]

# Occupied stretches of every row segment, by the segment's bottom edge
set ::rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient] [$box yMax]]
}
set ::taken [dict create]
proc occupy {x1 y1 x2 y2} {
  foreach y [dict keys $::rows] {
    set top [lindex [dict get $::rows $y] 0 4]
    if {$y < $y2 && $top > $y1} {
      dict lappend ::taken $y [list $x1 $x2]
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  } else {
    dict lappend ::taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
# The channels' soft blockages keep the placer's cells out, and these few
# buffers stand in their first rows on purpose.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc is_free {y x1 x2} {
  if {![dict exists $::taken $y]} {
    return 1
  }
  foreach stretch [dict get $::taken $y] {
    if {[lindex $stretch 0] < $x2 && [lindex $stretch 1] > $x1} {
      return 0
    }
  }
  return 1
}

# Free sites nearest to a point, over the rows within the search distance
proc nearest_spot {x y} {
  set best {}
  set best_cost {}
  set near {}
  foreach row_y [dict keys $::rows] {
    if {abs($row_y - $y) <= $::search} {
      lappend near [list $row_y [expr {abs($row_y - $y)}]]
    }
  }
  foreach entry [lsort -integer -index 1 $near] {
    lassign $entry row_y row_dy
    if {$best_cost ne "" && $row_dy >= $best_cost} {
      break
    }
    foreach segment [dict get $::rows $row_y] {
      lassign $segment row_x1 row_x2 site orient
      set low [expr {max($row_x1, $x - $::search)}]
      set high [expr {min($row_x2 - $::buffer_width, $x + $::search)}]
      set spot [expr {$row_x1 + (($low - $row_x1 + $site - 1) / $site) * $site}]
      for {} {$spot <= $high} {incr spot $site} {
        set cost [expr {abs($spot - $x) + $row_dy}]
        if {$best_cost ne "" && $cost >= $best_cost} {
          continue
        }
        if {[is_free $row_y $spot [expr {$spot + $::buffer_width}]]} {
          set best [list $spot $row_y $orient]
          set best_cost $cost
        }
      }
    }
  }
  return $best
}

# Aim point outside the halo, level with the pin
proc aim {macro_box pin_box} {
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set half [expr {$::buffer_width / 2}]
  if {[$pin_box xMin] <= [$macro_box xMin]} {
    return [list [expr {[$macro_box xMin] - $::clearance - $::buffer_width}] $pin_y]
  }
  if {[$pin_box xMax] >= [$macro_box xMax]} {
    return [list [expr {[$macro_box xMax] + $::clearance}] $pin_y]
  }
  if {[$pin_box yMin] <= [$macro_box yMin]} {
    return [list [expr {$pin_x - $half}] [expr {[$macro_box yMin] - $::clearance - $::buffer_height}]]
  }
  return [list [expr {$pin_x - $half}] [expr {[$macro_box yMax] + $::clearance}]]
}

set count 0
set farthest 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne $::floorplan(sram_master)} {
    continue
  }
  set macro_box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set listed 0
    foreach pattern $buffered_pins {
      if {[string match $pattern $pin_name]} {
        set listed 1
      }
    }
    if {!$listed} {
      continue
    }
    set pin_box [$iterm getBBox]
    lassign [aim $macro_box $pin_box] aim_x aim_y
    set spot [nearest_spot $aim_x $aim_y]
    if {$spot eq ""} {
      error "top_sram_buffers: no free site within [expr {$::search / $dbu}] um of [$macro getName]/$pin_name"
    }
    lassign $spot spot_x spot_y orient

    set load [get_pins -of_objects [get_cells [$macro getName]] -filter "name == $pin_name"]
    set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $load -buffer_name sram_pin_buffer \
      -net_name sram_pin]
    set inst [$block findInst [get_full_name $buffer]]
    $inst setOrient $orient
    $inst setLocation $spot_x $spot_y
    $inst setPlacementStatus FIRM
    dict lappend ::taken $spot_y [list $spot_x [expr {$spot_x + $::buffer_width}]]
    set_dont_touch [list [get_full_name $buffer] [[$iterm getNet] getName]]

    set distance [expr {(abs($spot_x + $::buffer_width / 2 - ([$pin_box xMin] + [$pin_box xMax]) / 2)
      + abs($spot_y + $::buffer_height / 2 - ([$pin_box yMin] + [$pin_box yMax]) / 2)) / double($dbu)}]
    set farthest [expr {max($farthest, $distance)}]
    incr count
  }
}
puts "top_sram_buffers: $count buffers ($buffer_cell), farthest [format %.1f $farthest] um from its pin"
