# SRAM clock pins, each behind a clock buffer beside it
# The tree builder gives each SRAM clock pin a leaf of its own, reached up to
# 0.45 ns before the mean of the top's registers (run 15). Each pin now gets a
# clock buffer beside it, fed from the net of the ungated tree, its own leaf
# included, that brings the pin closest to the registers' mean at the slow
# corner. Buffers that are left without a load are removed. The new buffer's
# short wire to a single pin keeps the edge sharp.

source $::env(TOP_FLOORPLAN_TCL)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster $::env(SRAM_CLOCK_CELL)]
if {$buffer_master eq "NULL"} {
  error "top_sram_clock: no cell $::env(SRAM_CLOCK_CELL)"
}
set delay_masters $::env(SRAM_CLOCK_DELAY_CELLS)
set reach 400.0
set tolerance 0.05
set tries 4

# Rising-edge clock arrival at a pin in one scene, midway between early and
# late; empty where the pin carries the inverted clock
proc rise_arrival {pin scene} {
  set report [with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}]
  set report $text
  if {![regexp {\(clk_core \^\) r\s+([-\d.]+):([-\d.]+)} $report -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc is_inverter {master} {
  return [regexp {__(clk|buf)?inv_|__clkinvlp_} [$master getName]]
}

proc is_buffer {master} {
  return [regexp {__(clk|buf)?buf_|__clkdlybuf} [$master getName]]
}

# Nets of the ungated tree that carry the true clock: from the clock mux
# through buffers and inverters alone, none behind a clock gate, with their
# drivers' positions in um. The SRAM leaves and the feedback tap are left out.
proc true_clock_feeds {block root} {
  set dbu [$block getDbUnitsPerMicron]
  set parity_of [dict create [$root getName] 0]
  set queue [list $root]
  set feeds {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set parity [dict get $parity_of [$net getName]]
    set driver {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      if {![is_buffer $master] && ![is_inverter $master]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![dict exists $parity_of [[$output getNet] getName]]} {
          dict set parity_of [[$output getNet] getName] [expr {($parity + [is_inverter $master]) % 2}]
          lappend queue [$output getNet]
        }
      }
    }
    if {$parity == 0 && $driver ne "" && ![regexp {^(sram_clock_|feedback_tap)} [$net getName]]} {
      lassign [$driver getAvgXY] found x y
      lappend feeds [list $net $driver [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  return $feeds
}

# Buffers and inverters of the tree left without a load go, up to the root.
proc remove_unloaded {net root} {
  while {$net ne $root} {
    set driver {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || !([is_buffer [$driver getMaster]] || [is_inverter [$driver getMaster]])} {
      return
    }
    set input {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    puts "top_sram_clock: [$driver getName] on [$net getName] has no load left and is removed"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$input eq ""} {
      return
    }
    set net $input
  }
}

set root [[$block findITerm $::env(CLOCK_ROOT)] getNet]

# The slow scene: the one with the latest register mean
set register_pins [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"]
set scene {}
foreach candidate [lmap item [sta::scenes] {$item name}] {
  set times {}
  foreach pin $register_pins {
    set arrival [rise_arrival $pin $candidate]
    if {$arrival ne ""} {
      lappend times $arrival
    }
  }
  set candidate_mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  if {$scene eq "" || $candidate_mean > $mean} {
    set scene $candidate
    set mean $candidate_mean
  }
}
puts [format "top_sram_clock: registers' mean %.3f ns in %s" $mean $scene]

set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::floorplan(sram_master)} {
    foreach name {clk0 clk1} {
      lappend sram_pins [$inst findITerm $name]
    }
  }
}
if {[llength $sram_pins] != 16} {
  error "top_sram_clock: [llength $sram_pins] SRAM clock pins, expected 16"
}

# Arrival at the output of a net's driver
proc feed_arrival {net scene} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [rise_arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] $scene]
    }
  }
  error "top_sram_clock: [$net getName] has no driver"
}

# Feeds a pin's buffer from net, through a delay cell if one is named, and
# gives {net delay_master error arrival} at the pin. The trial's delay cell,
# if any, is named after the buffer and replaced on each call. Its output net
# takes another name, since a netlist may not give a net and a cell one name.
proc try_feed {buffer pin_name net delay_master scene mean} {
  set block [ord::get_db_block]
  set name "[$buffer getName]_delay"
  set input [$buffer findITerm A]
  set delay [$block findInst $name]
  if {$delay ne "NULL"} {
    odb::dbInst_destroy $delay
  }
  set delay_net [$block findNet "${name}ed"]
  if {$delay_net eq "NULL"} {
    set delay_net [odb::dbNet_create $block "${name}ed"]
    $delay_net setSigType CLOCK
  }
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  if {$delay_master eq ""} {
    $input connect $net
    odb::dbNet_destroy $delay_net
  } else {
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $delay_master] $name]
    lassign [$buffer getLocation] x y
    $delay setLocation [expr {$x - [[$delay getMaster] getWidth]}] $y
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $delay_net
    $input connect $delay_net
    global_connect
  }
  estimate_parasitics -placement
  set arrival [rise_arrival [get_pins $pin_name] $scene]
  puts [format "top_sram_clock:   trial %s from %s%s, %+.3f ns" $pin_name [$net getName] \
    [expr {$delay_master eq "" ? "" : " through $delay_master"}] [expr {$arrival - $mean}]]
  return [list $net $delay_master [expr {$arrival - $mean}] $arrival]
}

set index 0
foreach pin $sram_pins {
  set pin_name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  set leaf_net [$pin getNet]
  if {$leaf_net eq "NULL"} {
    error "top_sram_clock: $pin_name is on no net"
  }
  $pin disconnect

  # beside the pin, just outside the macro's edge that holds it
  lassign [$pin getAvgXY] found pin_x pin_y
  set box [[$pin getInst] getBBox]
  set gaps [list [expr {$pin_x - [$box xMin]}] [expr {[$box xMax] - $pin_x}] \
    [expr {$pin_y - [$box yMin]}] [expr {[$box yMax] - $pin_y}]]
  set edge [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
  set clearance [expr {round(4.0 * $dbu)}]
  set x [lindex [list [expr {[$box xMin] - $clearance - [$buffer_master getWidth]}] [expr {[$box xMax] + $clearance}] $pin_x $pin_x] $edge]
  set y [lindex [list $pin_y $pin_y [expr {[$box yMin] - $clearance - [$buffer_master getHeight]}] [expr {[$box yMax] + $clearance}]] $edge]
  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_leaf_$index"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set pin_net [odb::dbNet_create $block "sram_clock_$index"]
  $pin_net setSigType CLOCK
  $pin connect $pin_net
  [$buffer findITerm X] connect $pin_net
  global_connect

  # The pin's own leaf first. A pin that comes late then takes the earlier
  # net within reach that should bring it closest, and one that is still
  # early gets a clock delay cell ahead of its buffer.
  set best [try_feed $buffer $pin_name $leaf_net {} $scene $mean]
  set offset [expr {[lindex $best 3] - [feed_arrival $leaf_net $scene]}]
  if {[lindex $best 2] > $tolerance} {
    set ranked {}
    foreach feed [true_clock_feeds $block $root] {
      lassign $feed feed_net driver feed_x feed_y
      if {$feed_net eq $leaf_net || abs($feed_x - $x / double($dbu)) + abs($feed_y - $y / double($dbu)) > $reach} {
        continue
      }
      set expected [expr {[feed_arrival $feed_net $scene] + $offset}]
      lappend ranked [list $feed_net [expr {abs($expected - $mean)}]]
    }
    foreach feed [lrange [lsort -real -index 1 $ranked] 0 [expr {$tries - 1}]] {
      set result [try_feed $buffer $pin_name [lindex $feed 0] {} $scene $mean]
      if {abs([lindex $result 2]) < abs([lindex $best 2])} {
        set best $result
      }
    }
  }
  if {[lindex $best 2] < -$tolerance} {
    set net [lindex $best 0]
    foreach delay_master $delay_masters {
      set result [try_feed $buffer $pin_name $net $delay_master $scene $mean]
      if {abs([lindex $result 2]) < abs([lindex $best 2])} {
        set best $result
      }
    }
  }

  # the best trial, built again
  lassign $best net delay_master error arrival
  try_feed $buffer $pin_name $net $delay_master $scene $mean
  set delay [$block findInst "[$buffer getName]_delay"]
  if {$delay ne "NULL"} {
    $delay setDoNotTouch 1
  }
  $buffer setDoNotTouch 1
  puts [format "top_sram_clock: %s from %s%s, %.3f ns against the mean %.3f ns" $pin_name [$net getName] \
    [expr {$delay_master eq "" ? "" : " through $delay_master"}] $arrival $mean]
  remove_unloaded $leaf_net $root
  incr index
}
estimate_parasitics -placement
