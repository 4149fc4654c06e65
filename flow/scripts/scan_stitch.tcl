# Scan chains stitched by location after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set chains 2
set strip_target 30.0
set port_buffer [$db findMaster sky130_fd_sc_hd__buf_2]

proc center_x {box} {
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc center_y {box} {
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan flops, west to east
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  lappend flops [list $inst [center_x $box] [center_y $box]]
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
if {$count < $chains} {
  utl::error FLW 911 "scan: $count scan flops for $chains chains"
}

# The chain whose input pin lies further west takes the western flops.
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set pin [$block findBTerm "scan_in\[$chain\]"]
  if {$pin eq "NULL" || [$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
    utl::error FLW 912 "scan: no ports of chain $chain"
  }
  lappend order [list $chain [center_x [$pin getBBox]]]
}
set order [lsort -integer -index 1 $order]

set die [$block getDieArea]
set middle [center_x $die]
set first 0
foreach entry $order {
  set chain [lindex $entry 0]
  set slice [expr {$chain == [lindex $order end 0] ? $count - $first : $count / $chains}]
  set members [lrange $flops $first [expr {$first + $slice - 1}]]
  incr first $slice

  # Upright strips from the middle of the die outwards, north and south in
  # turn. An even number of strips ends the chain by the south edge, where its
  # output pin is.
  set west [lindex $members 0 1]
  set east [lindex $members end 1]
  set reach [expr {max(abs($west - $middle), abs($east - $middle)) + 1}]
  set strips [expr {2 * max(1, int(ceil($reach / ($strip_target * $units) / 2.0)))}]
  set strip_width [expr {double($reach) / $strips}]
  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set strip [expr {min($strips - 1, int(abs($x - $middle) / $strip_width))}]
    set key [expr {$strip % 2 == 0 ? $y : -$y}]
    lappend keyed [list $inst $strip $key]
  }
  # lsort is a stable merge sort, so each strip keeps its order by height.
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]

  # Input buffer beside the pin
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set pin_box [$scan_in getBBox]
  set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect [$scan_in getNet]
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm X] connect $previous
  $buffer setLocation [center_x $pin_box] [expr {[[$block getCoreArea] yMin]}]
  $buffer setPlacementStatus PLACED

  # Each flop shifts from the one before it.
  foreach entry $keyed {
    set inst [lindex $entry 0]
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # Output buffer beside the pin, in place of the RTL's constant
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      set loose 0
      foreach other [$tie getITerms] {
        if {[$other getNet] ne "NULL" && [$other isOutputSignal]} {
          incr loose
        }
      }
      if {$loose == 0} {
        odb::dbInst_destroy $tie
      }
    }
  }
  set pin_box [$scan_out getBBox]
  set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  $buffer setLocation [center_x $pin_box] [expr {[[$block getCoreArea] yMin]}]
  $buffer setPlacementStatus PLACED

  puts "scan: chain $chain has [llength $keyed] flops in $strips strips, from [[lindex $keyed 0 0] getName] to [[lindex $keyed end 0] getName]"
}

global_connect
