# Functional change in metal: the change's gates on the base's spare cells
#
# A change script finds the base's nets by query and names each new gate with
# its spare master and the cells it joins. The gate goes onto a free spare of
# that master in the group nearest those cells. Nets whose pins change lose
# their wires, so that only they are routed again.

set eco_block [ord::get_db_block]
set eco_dbu [$eco_block getDbUnitsPerMicron]
set eco_used [dict create]
set eco_changed [dict create]
set eco_gates {}

proc eco_fail {message} {
  error "eco_spares: $message"
}

# base objects
# Brackets in a pattern are taken as they stand, for bus bits, and the
# database's escapes in names are left out
proc eco_inst {pattern} {
  global eco_block
  set glob [string map {[ \\[ ] \\]} $pattern]
  set found {}
  foreach inst [$eco_block getInsts] {
    if {[string match $glob [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    eco_fail "[llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc eco_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_fail "[$inst getName] has no pin $pin"
  }
  return $iterm
}

proc eco_pin_net {inst pin} {
  set net [[eco_iterm $inst $pin] getNet]
  if {$net eq "NULL"} {
    eco_fail "[$inst getName]/$pin is on no net"
  }
  return $net
}

proc eco_port_net {port} {
  global eco_block
  set bterm [$eco_block findBTerm $port]
  if {$bterm eq "NULL"} {
    eco_fail "no port $port"
  }
  return [$bterm getNet]
}

# The net behind an input port's buffer
proc eco_port_input {port} {
  set loads {}
  foreach iterm [[eco_port_net $port] getITerms] {
    lappend loads [$iterm getInst]
  }
  if {[llength $loads] != 1 || ![eco_is_buffer [lindex $loads 0]]} {
    eco_fail "$port does not end in one buffer"
  }
  foreach iterm [[lindex $loads 0] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  eco_fail "[$net getName] has no driving cell"
}

proc eco_kind {inst} {
  set master [[$inst getMaster] getName]
  regsub {^sky130_fd_sc_hd__} $master {} master
  regsub {_[0-9]+$} $master {} master
  return $master
}

proc eco_is_buffer {inst} {
  return [regexp {^(clk)?buf$|^clkdlybuf|^dlygate|^bufbuf$} [eco_kind $inst]]
}

proc eco_is_inverter {inst} {
  return [regexp {^(clk)?inv$} [eco_kind $inst]]
}

proc eco_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  eco_fail "[$inst getName] has no input"
}

# The logic cell behind a net, through buffers and inverter pairs that repair
# added
proc eco_logic_driver {net} {
  while 1 {
    set inst [[eco_driver $net] getInst]
    if {[eco_is_buffer $inst]} {
      set net [eco_input $inst]
    } elseif {[eco_is_inverter $inst]} {
      set first [[eco_driver [eco_input $inst]] getInst]
      if {![eco_is_inverter $first]} {
        eco_fail "odd inverter [$inst getName] ahead of [$net getName]"
      }
      set net [eco_input $first]
    } else {
      return $inst
    }
  }
}

# From a pin, back through logic cells of the kinds given, each step a kind
# and the pin to leave it by, for example {nand4 A a221oi C1 o21ai}
proc eco_trace {inst pin steps} {
  set net [eco_pin_net $inst $pin]
  foreach {kind next} $steps {
    set inst [eco_logic_driver $net]
    if {[eco_kind $inst] ne $kind} {
      eco_fail "expected $kind behind [$net getName], found [$inst getName] ([eco_kind $inst])"
    }
    if {$next eq ""} {
      return $inst
    }
    set net [eco_pin_net $inst $next]
  }
  return $inst
}

# Forward from a net through buffers and inverters to the net that reaches
# cells named by the pattern; the polarity must be the net's own
proc eco_forward {net pattern} {
  set queue [list [list $net 0]]
  set found {}
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match $pattern [$inst getName]]} {
        lappend found [list $net $inverted]
        break
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} {
        continue
      }
      if {[eco_is_buffer $inst] || [eco_is_inverter $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$inverted ^ [eco_is_inverter $inst]}]]
          }
        }
      }
    }
  }
  if {[llength $found] != 1 || [lindex $found 0 1] != 0} {
    eco_fail "[llength $found] nets reach $pattern from the start net, or inverted: $found"
  }
  return [lindex $found 0 0]
}

# The stages from a net forward through buffers and inverters to the net that
# reaches cells named by the pattern: each stage a cell, the net into it and
# that net's polarity against the start (1 inverted); the last stage is the
# pattern's own cells, with the cells given instead of one.
proc eco_chain {net pattern} {
  set stages {}
  set inverted 0
  while 1 {
    set ends {}
    set next {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match $pattern [$inst getName]]} {
        lappend ends $inst
      } elseif {[eco_is_buffer $inst] || [eco_is_inverter $inst]} {
        lappend next $inst
      }
    }
    if {[llength $ends] > 0} {
      lappend stages [list $ends $net $inverted]
      return $stages
    }
    if {[llength $next] != 1} {
      eco_fail "[$net getName] has [llength $next] buffers or inverters and no cell of $pattern"
    }
    set inst [lindex $next 0]
    lappend stages [list [list $inst] $net $inverted]
    set inverted [expr {$inverted ^ [eco_is_inverter $inst]}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

proc eco_group_cells {group} {
  global eco_block
  set cells {}
  foreach inst [$eco_block getInsts] {
    if {[string match "spare_${group}_*" [$inst getName]]} {
      lappend cells $inst
    }
  }
  if {[llength $cells] == 0} {
    eco_fail "no spare group $group"
  }
  return $cells
}

# positions
proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_anchor {objects} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach object $objects {
    if {[$object getObjectType] eq "dbNet"} {
      set cells {}
      foreach iterm [$object getITerms] {
        lappend cells [$iterm getInst]
      }
    } else {
      set cells [list $object]
    }
    foreach inst $cells {
      lassign [eco_center $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    eco_fail "no cell to place a gate by"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# changes
proc eco_touch {net} {
  global eco_changed
  dict set eco_changed [$net getName] 1
}

proc eco_net {name} {
  global eco_block
  set net [$eco_block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $eco_block $name]
  }
  return $net
}

# Spares are dont_touch until used; base cells and nets keep their setting.
proc eco_connect {inst pin net} {
  set iterm [eco_iterm $inst $pin]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    eco_touch $old
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  set net_kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_kept
  eco_touch $net
  if {![string match "spare_*" [$inst getName]]} {
    $inst setDoNotTouch $kept
  }
}

proc eco_move_loads {from to pattern} {
  set moved 0
  foreach iterm [$from getITerms] {
    if {![$iterm isOutputSignal] && [string match $pattern [[$iterm getInst] getName]]} {
      eco_connect [$iterm getInst] [[$iterm getMTerm] getName] $to
      incr moved
    }
  }
  if {$moved == 0} {
    eco_fail "no pin of [$from getName] matches $pattern"
  }
  eco_touch $from
  eco_touch $to
  return $moved
}

# A new gate on the nearest free spare of its master, nearest to the cells
# it joins. The pins list gives each used input's net (or hi or lo, the
# group's tie levels); inputs left out stay on the group's low tie, and the
# output drives the net of the gate's name. Returns the spare.
proc eco_gate {name master output pins near} {
  global eco_block eco_used eco_dbu eco_gates
  # a group named instead of cells: its spare is taken, and none elsewhere
  set only ""
  if {[llength $near] == 1 && [regexp {^(north|mask|south)_[0-9]+$|^(west|east)$} $near]} {
    set only $near
    set near [eco_group_cells $only]
  }
  lassign [eco_anchor $near] anchor_x anchor_y
  set best {}
  foreach inst [$eco_block getInsts] {
    set inst_name [$inst getName]
    if {![string match "spare_*" $inst_name] || [[$inst getMaster] getName] ne "sky130_fd_sc_hd__$master"
        || [dict exists $eco_used $inst_name]} {
      continue
    }
    lassign [eco_center $inst] x y
    set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
    if {$best eq "" || $distance < [lindex $best 1]
        || ($distance == [lindex $best 1] && $inst_name < [[lindex $best 0] getName])} {
      set best [list $inst $distance]
    }
  }
  if {$best eq ""} {
    eco_fail "no free spare $master for $name"
  }
  lassign $best spare distance
  dict set eco_used [$spare getName] $name
  if {![regexp {^spare_(.+)_[a-z0-9]+_[0-9]+_[0-9]+$} [$spare getName] -> group]} {
    eco_fail "spare name [$spare getName] does not give its group"
  }
  if {$only ne "" && $group ne $only} {
    eco_fail "no free spare $master in group $only for $name"
  }

  foreach {pin target} $pins {
    if {$target eq "hi" || $target eq "lo"} {
      set target [eco_pin_net [eco_inst "spare_${group}_tie"] [string toupper $target]]
    }
    eco_connect $spare $pin $target
  }
  set net [eco_net $name]
  eco_connect $spare $output $net
  lappend eco_gates [list $name $master [$spare getName] $group \
    [expr {$distance / double($eco_dbu)}] [expr {$anchor_x / double($eco_dbu)}] [expr {$anchor_y / double($eco_dbu)}]]
  return $spare
}

# The tie level of the spare group nearest the cells given
proc eco_tie {level near} {
  global eco_block
  lassign [eco_anchor $near] anchor_x anchor_y
  set best {}
  foreach inst [$eco_block getInsts] {
    if {![string match "spare_*_tie" [$inst getName]]} {
      continue
    }
    lassign [eco_center $inst] x y
    set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $inst $distance]
    }
  }
  return [eco_pin_net [lindex $best 0] [string toupper $level]]
}

# results: a table of the gates on their spares, each used spare's pins and
# nets for the spare check, the changed nets, and the database with those
# nets' wires removed
proc eco_finish {report used_list changed_list} {
  global eco_gates eco_changed eco_block
  # each gate's distance to the nearest cell of the base whose logic it joins, clock and
  # reset aside
  global eco_dbu
  set file [open $report w]
  puts $file [format "%-28s %-8s %-30s %-9s %s" gate master spare group "nearest joined base cell (um)"]
  foreach gate $eco_gates {
    lassign $gate name master spare group
    set inst [$eco_block findInst $spare]
    lassign [eco_center $inst] x y
    set nearest {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [string match "spare_*" [$net getName]]
          || [[$iterm getMTerm] getName] in {CLK RESET_B}} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {[string match "spare_*" [$cell getName]]} {
          continue
        }
        lassign [eco_center $cell] cell_x cell_y
        set distance [expr {(abs($cell_x - $x) + abs($cell_y - $y)) / double($eco_dbu)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
          set nearest [list $distance [string map {\\ {}} [$cell getName]]]
        }
      }
    }
    if {$nearest eq ""} {
      set joined "none, spares only"
    } else {
      set joined [format "%.1f %s" {*}$nearest]
    }
    puts $file [format "%-28s %-8s %-30s %-9s %s" $name $master $spare $group $joined]
  }
  close $file

  set file [open $used_list w]
  puts $file "\{\"spares\": \{"
  set separator ""
  foreach gate $eco_gates {
    lassign $gate name master spare
    set inst [$eco_block findInst $spare]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend pins "\"[[$iterm getMTerm] getName]\": \"[string map {\\ {}} [$net getName]]\""
      }
    }
    puts -nonewline $file "$separator  \"$spare\": \{\"gate\": \"$name\", \"master\": \"sky130_fd_sc_hd__$master\", \"pins\": \{[join $pins {, }]\}\}"
    set separator ",\n"
  }
  puts $file "\n\}\}"
  close $file

  set file [open $changed_list w]
  set wires 0
  foreach name [lsort [dict keys $eco_changed]] {
    set net [$eco_block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
      incr wires
    }
    puts $file $name
  }
  close $file
  puts "eco_spares: [llength $eco_gates] gates on spares, [dict size $eco_changed] nets changed, $wires wires removed"
}
