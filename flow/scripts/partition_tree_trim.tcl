# The partition's own tree shortened after the builder: every clock gate
# hangs on the clock pin's net, and the ungated registers' delay chain is cut
# back to the gated branches
#
# The builder puts its root clkbuf_16 ahead of every sink of the clock pin and
# balances the gated branches against each other by hanging each gate deeper
# or shallower in the tree, which made every branch about 2.2 ns long at ss
# with placement estimates (release 1.5, six gates). Here each gate takes its
# clock from the clock pin's net, and the tree cells that fed only gates go,
# so that a gated branch is the gate, the gated tree's own root and its
# inverters.
#
# The script stops where the builder's tree is not of that shape: a gate that
# drives anything but one clock buffer or inverter.

set block [ord::get_db_block]
set db [ord::get_db]

proc trim_is_tree {inst} {
  return [regexp {__clk(buf|inv)_} [[$inst getMaster] getName]]
}
proc trim_is_gate {inst} {
  return [string match "*sdlclkp*" [[$inst getMaster] getName]]
}
proc trim_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The root: the one tree cell on the clock pin's net
set port [$block findBTerm $::env(CLOCK_ROOT)]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "partition_tree_trim: no clock pin $::env(CLOCK_ROOT)"
}
set port_net [$port getNet]
set roots {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [trim_is_tree [$iterm getInst]]} {
    lappend roots [$iterm getInst]
  } elseif {[$iterm isInputSignal]} {
    error "partition_tree_trim: [[$iterm getInst] getName] on the clock pin's net beside the root"
  }
}
if {[llength $roots] != 1} {
  error "partition_tree_trim: [llength $roots] tree cells on the clock pin's net, one expected"
}
set root [lindex $roots 0]
set root_net [trim_output $root]

# Gates onto the clock pin's net
# The builder hangs each clock gate where its tree has a branch of the right
# latency, at any depth below the root. Each gate leaves its branch for the
# clock pin's net, and the tree cells that then drive nothing go.
set gates {}
foreach inst [$block getInsts] {
  if {[trim_is_gate $inst]} {
    lappend gates [$inst findITerm CLK]
  }
}
if {[llength $gates] == 0} {
  error "partition_tree_trim: no clock gate"
}
# The root, the gates and their gated roots stand together on the line from
# the clock pin to the core's middle, PARTITION_ROOT_OFFSET in from the pin.
# The builder put its root at the middle of its sinks, 280 um from the pin
# once the gates were spread over the partition, and the pin's net then
# loaded the top's tree with 0.087 pF, against 0.037 pF in release 1.4.
set pin_box [$port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set span [expr {hypot($middle_x - $pin_x, $middle_y - $pin_y)}]
set offset [expr {$::env(PARTITION_ROOT_OFFSET) * [$block getDbUnitsPerMicron]}]
set root_x [expr {round($pin_x + ($middle_x - $pin_x) * $offset / $span)}]
set root_y [expr {round($pin_y + ($middle_y - $pin_y) * $offset / $span)}]
$root setLocation $root_x $root_y
set gate_master [$db findMaster $::env(CLOCK_GATE_CELL)]
set left {}
foreach iterm $gates {
  set gate [$iterm getInst]
  set gated_roots {}
  foreach load [[$gate findITerm GCLK] getNet] {
    foreach load_iterm [$load getITerms] {
      if {[$load_iterm isInputSignal]} {
        lappend gated_roots [$load_iterm getInst]
      }
    }
  }
  if {[llength $gated_roots] != 1 || ![trim_is_tree [lindex $gated_roots 0]]} {
    error "partition_tree_trim: [$gate getName] drives [llength $gated_roots] cells, one tree cell expected"
  }
  set from [$iterm getNet]
  if {$from ne $root_net && $from ne $port_net} {
    lappend left [$from getName]
  }
  $iterm disconnect
  $iterm connect $port_net
  $gate swapMaster $gate_master
  $gate setLocation $root_x $root_y
  [lindex $gated_roots 0] setLocation $root_x $root_y
}
puts "partition_tree_trim: [llength $gates] clock gates on the clock pin's net"

# Tree cells left without a load, from the gates' old branches upwards
set dropped 0
while {[llength $left] > 0} {
  set net [$block findNet [lindex $left 0]]
  set left [lrange $left 1 end]
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![trim_is_tree $driver] || $driver eq $root} {
    continue
  }
  set above [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr dropped
  if {$above ne "NULL" && $above ne $root_net && $above ne $port_net} {
    lappend left [$above getName]
  }
}
puts "partition_tree_trim: $dropped tree cells without a load removed"

# Delay chains of the ungated tree
# The builder balanced the ungated registers against the gated branches as they
# stood behind the root, with a chain of inverters that each drive one
# inverter. With the gates on the clock pin's net that delay is too long: pairs
# of such inverters go, the cell behind a pair taking its clock from the pair's
# input net so that the polarity stays, as long as the ungated registers' latest
# clock stays no more than PARTITION_UNGATED_LEAD before the gated registers'
# earliest.
proc trim_arrival {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    error "partition_tree_trim: no arrival at $pin"
  }
  return $value
}
proc trim_branch_arrivals {} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set class [dict create]
  set ungated {}
  set gated {}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {__(clkbuf|clkinv|sdlclkp)_} [get_property $cell ref_name]]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1 || [catch {get_full_name $net} start]} {
      continue
    }
    if {![dict exists $class $start]} {
      set kind ungated
      while {1} {
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {$driver eq ""} {
          break
        }
        set driver_cell [get_cells -of_objects $driver]
        if {[string match *sdlclkp* [get_property $driver_cell ref_name]]} {
          set kind gated
          break
        }
        set net [get_nets -quiet -of_objects [get_pins -of_objects $driver_cell -filter "direction==input"]]
        if {[llength $net] != 1} {
          break
        }
      }
      dict set class $start $kind
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      continue
    }
    lappend [dict get $class $start] $arrival
  }
  if {[llength $ungated] == 0 || [llength $gated] == 0} {
    error "partition_tree_trim: [llength $ungated] ungated and [llength $gated] gated register arrivals"
  }
  return [list [tcl::mathfunc::max {*}$ungated] [tcl::mathfunc::min {*}$gated]]
}
proc trim_single_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1} {
    return [lindex $loads 0]
  }
  return NULL
}
proc trim_is_inverter {inst} {
  return [regexp {__clkinv_} [[$inst getMaster] getName]]
}
set pairs 0
set changed 1
while {$changed} {
  set changed 0
  set queue [list $root_net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set first [$iterm getInst]
      if {![trim_is_inverter $first]} {
        continue
      }
      set first_net [trim_output $first]
      set second [trim_single_load $first_net]
      if {$second ne "NULL" && [trim_is_inverter $second]} {
        set second_net [trim_output $second]
        if {[trim_single_load $second_net] ne "NULL"} {
          set next [trim_single_load $second_net]
          set next_iterm [$next findITerm A]
          if {$next_iterm ne "NULL" && [trim_is_tree $next]} {
            lassign [trim_branch_arrivals] ungated_latest gated_earliest
            set pair_delay [expr {[trim_arrival [$second getName]/Y] - [trim_arrival [$first getName]/A]}]
            if {$ungated_latest - $pair_delay < $gated_earliest - $::env(PARTITION_UNGATED_LEAD)} {
              puts [format "partition_tree_trim: ungated registers by %.3f ns, gated from %.3f ns, a pair takes %.3f ns: chain kept" \
                $ungated_latest $gated_earliest $pair_delay]
              set queue {}
              break
            }
            $next_iterm disconnect
            $next_iterm connect $net
            odb::dbInst_destroy $first
            odb::dbInst_destroy $second
            odb::dbNet_destroy $first_net
            odb::dbNet_destroy $second_net
            incr pairs
            set changed 1
            break
          }
        }
      }
      lappend queue $first_net
    }
    if {$changed} {
      break
    }
  }
}
puts "partition_tree_trim: $pairs pairs of inverters removed from delay chains"

global_connect
detailed_placement
check_placement -verbose
