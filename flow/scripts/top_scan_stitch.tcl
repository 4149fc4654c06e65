# Top scan chains stitched by location after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set chains 8
set band_height 150.0
# The kit's plain falling-edge flop. Its reset is tied off, since the head
# register holds nothing but the bit on its way in.
set head_master [$db findMaster sky130_fd_sc_hd__dfrtn_1]
set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]
set port_buffer [$db findMaster sky130_fd_sc_hd__buf_2]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc release {object} {
  if {$object ne "NULL"} {
    $object setDoNotTouch 0
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Ungated core clock, taken from a clock gate's input
set clock_net NULL
foreach inst [$block getInsts] {
  if {[string match "sky130_fd_sc_hd__sdlclkp*" [[$inst getMaster] getName]]} {
    set clock_net [[$inst findITerm CLK] getNet]
    break
  }
}
if {$clock_net eq "NULL"} {
  utl::error FLW 921 "scan: no core clock net found at a clock gate"
}

# Scan flops, each synchronizer second stage held behind its first stage
set flops {}
set followers {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend flops $inst
  }
}
set second_stages {}
foreach inst $flops {
  if {![string match "*first_stage*" [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm Q] getNet]
  set next {}
  foreach iterm [loads_of $output] {
    set load [$iterm getInst]
    if {$load ne $inst && [[$iterm getMTerm] getName] eq "D" && [$load findITerm SCD] ne "NULL"} {
      lappend next $load
    }
  }
  if {[llength $next] != 1} {
    utl::error FLW 922 "scan: [$inst getName] feeds [llength $next] flops, not one second stage"
  }
  dict set followers [$inst getName] [lindex $next 0]
  lappend second_stages [[lindex $next 0] getName]
  puts "scan: [[lindex $next 0] getName] follows [$inst getName]"
}
set members {}
foreach inst $flops {
  if {[lsearch -exact $second_stages [$inst getName]] < 0} {
    lappend members [concat [list $inst] [center $inst]]
  }
}
set members [lsort -integer -index 1 $members]
set count [llength $members]

# Chains in the order of their input pins, west to east
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set pin [$block findBTerm "scan_in\[$chain\]"]
  if {$pin eq "NULL" || [$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
    utl::error FLW 923 "scan: no ports of chain $chain"
  }
  set box [$pin getBBox]
  lappend order [list $chain [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set order [lsort -integer -index 1 $order]

set first 0
set slot 0
foreach entry $order {
  set chain [lindex $entry 0]
  set slice [expr {($count * ($slot + 1)) / $chains - $first}]
  set segment [lrange $members $first [expr {$first + $slice - 1}]]
  incr first $slice
  incr slot
  set sector [expr {$chain / 2}]
  set bit [expr {$chain % 2}]
  set partition [$block findInst "u_sector$sector"]
  if {$partition eq "NULL"} {
    utl::error FLW 924 "scan: no partition u_sector$sector"
  }

  # Scan input as the port buffer passes it on
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set data $in_net
  set anchor NULL
  foreach iterm [loads_of $in_net] {
    set load [$iterm getInst]
    if {[$load getMaster] ne [$partition getMaster] && [$load findITerm X] ne "NULL"} {
      set data [[$load findITerm X] getNet]
      set anchor $load
    }
  }
  release $partition
  set partition_in [$partition findITerm "scan_in\[$bit\]"]
  release [$partition_in getNet]
  $partition_in disconnect

  # Falling-edge head register by the input buffer. In shift no PLL cancels
  # the tree's insertion, so a scan_in that changes soon after the edge at
  # the pin would race the first rising-edge flop.
  set head [odb::dbInst_create $block $head_master "scan_head_$chain"]
  set tie [odb::dbInst_create $block $tie_master "scan_head_tie_$chain"]
  set high [odb::dbNet_create $block "scan_head_high_$chain"]
  [$tie findITerm HI] connect $high
  [$head findITerm RESET_B] connect $high
  release $data
  [$head findITerm D] connect $data
  [$head findITerm CLK_N] connect $clock_net
  if {$anchor ne "NULL"} {
    lassign [center $anchor] x y
  } else {
    set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    set x [$box xMin]
    set y [[$block getCoreArea] yMin]
  }
  $head setLocation $x $y
  $head setPlacementStatus PLACED
  $tie setLocation [expr {$x + 5 * $units}] $y
  $tie setPlacementStatus PLACED
  set previous [odb::dbNet_create $block "scan_head_out_$chain"]
  [$head findITerm Q] connect $previous

  # Nearest neighbour within bands from north to south, so that each chain
  # crosses the SRAM rows, whose channels are full, only on its way north
  # from the head register and on its way back to the port.
  set bands {}
  foreach member $segment {
    dict lappend bands [expr {-int([lindex $member 2] / ($band_height * $units))}] $member
  }
  set here [list $x [[$block getDieArea] yMax]]
  set length 1
  set span 0
  foreach band [lsort -integer [dict keys $bands]] {
    set left [dict get $bands $band]
    while {[llength $left] > 0} {
      set best 0
      set best_distance -1
      set index 0
      foreach member $left {
        set distance [expr {abs([lindex $member 1] - [lindex $here 0]) + abs([lindex $member 2] - [lindex $here 1])}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set member [lindex $left $best]
      set span [expr {$span + $best_distance}]
      set left [lreplace $left $best $best]
      set inst [lindex $member 0]
      set here [lrange $member 1 2]
      set step [list $inst]
      if {[dict exists $followers [$inst getName]]} {
        lappend step [dict get $followers [$inst getName]]
      }
      foreach flop $step {
        set scan_data [$flop findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [[$flop findITerm Q] getNet]
        incr length
      }
    }
  }
  $partition_in connect $previous

  # Partition output to the port, in place of the RTL's constant
  set partition_out [$partition findITerm "scan_out\[$bit\]"]
  set returned [$partition_out getNet]
  if {$returned eq "NULL"} {
    set returned [odb::dbNet_create $block "scan_return_$chain"]
    $partition_out connect $returned
  }
  # A port that shares the constant's net with other ports gets a net of its own.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_port getNet]
  if {[llength [$out_net getBTerms]] > 1} {
    release $out_net
    $out_port disconnect
    set out_net [odb::dbNet_create $block "scan_out_$chain"]
    $out_port connect $out_net
  }
  set driver [driver_of $out_net]
  set tie_net NULL
  if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL" && [[[$driver getInst] getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
    # a port buffer: its input takes the chain
    set buffer [$driver getInst]
    release $buffer
    set tie_net [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $returned
  } else {
    # the tie drives the port itself
    if {$driver ne "NULL"} {
      set tie_net [odb::dbNet_create $block "scan_out_constant_$chain"]
      $driver disconnect
      $driver connect $tie_net
    }
    set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $returned
    [$buffer findITerm X] connect $out_net
    set box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
    $buffer setLocation [$box xMin] [expr {[[$block getCoreArea] yMax] - 20 * $units}]
    $buffer setPlacementStatus PLACED
  }

  # The tie goes once nothing else hangs on it.
  if {$tie_net ne "NULL"} {
    set tie_driver [driver_of $tie_net]
    if {[llength [loads_of $tie_net]] == 0} {
      if {$tie_driver ne "NULL"} {
        set tie_cell [$tie_driver getInst]
        $tie_driver disconnect
        set used 0
        foreach other [$tie_cell getITerms] {
          if {[$other getNet] ne "NULL" && [$other isOutputSignal]} {
            incr used
          }
        }
        if {$used == 0} {
          puts "scan: [$tie_cell getName] removed from scan_out"
          odb::dbInst_destroy $tie_cell
        }
      }
      odb::dbNet_destroy $tie_net
    }
  }

  puts "scan: chain $chain has $length top flops over [expr {$span / $units}] um, scan_in\[$chain\] to u_sector$sector scan_in\[$bit\], scan_out\[$bit\] to scan_out\[$chain\]"
}

global_connect
