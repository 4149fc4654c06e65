# The partition's own tree shortened after the builder: every clock gate
# hangs on the clock pin's net, delay chains go, and the ungated tree's upper
# levels give way to one trunk inverter
#
# The builder puts its root clkbuf_16 ahead of every sink of the clock pin and
# balances the gated branches against each other by hanging each gate deeper
# or shallower in the tree, which made every branch about 2.2 ns long at ss
# with placement estimates (release 1.5, six gates). Here:
# - each gate takes its clock from the clock pin's net, and the tree cells that
#   fed only gates go, so a gated branch is gate, the gated tree's own
#   clkbuf_16 root and its inverters (1.6 to 1.8 ns with estimates);
# - pairs of inverters that each drive one inverter, which the builder laid as
#   delay to match the ungated registers to the gated branches, go;
# - where the ungated tree still reaches PARTITION_TRUNK_DEPTH (counted in
#   inverters below the root), it keeps its cells from that depth down, and one
#   clkinv_16 at their middle, driven by the root, drives them all. The depth
#   is even, so every register stays on the true clock. Release 1.4's tree
#   had such a tree of 1,100 registers; release 1.5's ungated registers are a
#   few dozen and sit above that depth.
#
# The script stops where the builder's tree is not of that shape: a gate that
# drives anything but one clock buffer, or a buffer below the root.

set block [ord::get_db_block]
set db [ord::get_db]
set depth_limit $::env(PARTITION_TRUNK_DEPTH)
if {$depth_limit < 2 || $depth_limit % 2 != 0} {
  error "partition_tree_trim: depth $depth_limit is not even and at least 2"
}
set trunk_master [$db findMaster sky130_fd_sc_hd__clkinv_16]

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
lassign [$root getLocation] root_x root_y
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
  if {[llength $gated_roots] != 1 || ![regexp {__clkbuf_} [[[lindex $gated_roots 0] getMaster] getName]]} {
    error "partition_tree_trim: [$gate getName] drives [llength $gated_roots] cells, one clock buffer expected"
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
# inverter. With the gates on the clock pin's net that delay is no longer
# wanted: each such pair of inverters goes, and the cell behind it takes its
# clock from the pair's input net, so the polarity stays.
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

# Levels of the ungated tree below the root
set levels [dict create]
set queue [list [list $root_net 1]]
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] net depth
  set queue [lrange $queue 1 end]
  if {$depth > $depth_limit} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![trim_is_tree $inst]} {
      # a register above the trunk's depth: the tree is too shallow for a trunk
      dict set levels shallow $depth
      continue
    }
    if {![regexp {__clkinv_} [[$inst getMaster] getName]]} {
      error "partition_tree_trim: buffer [$inst getName] below the root"
    }
    dict lappend levels $depth $inst
    if {$depth < $depth_limit} {
      lappend queue [list [trim_output $inst] [expr {$depth + 1}]]
    }
  }
}
dict for {depth cells} $levels {
  if {$depth eq "shallow"} {
    puts "partition_tree_trim: a register at depth $cells"
    continue
  }
  puts "partition_tree_trim: depth $depth, [llength $cells] inverters"
}
if {[dict exists $levels shallow] || ![dict exists $levels $depth_limit]} {
  # A tree this shallow is short already.
  puts "partition_tree_trim: the ungated tree ends above depth $depth_limit, no trunk"
  global_connect
  detailed_placement
  check_placement -verbose
  return
}

# The kept cells come off their drivers, the cells above them go
set kept [dict get $levels $depth_limit]
set sum_x 0
set sum_y 0
foreach inst $kept {
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
  [$inst findITerm A] disconnect
}
set removed 0
for {set depth 1} {$depth < $depth_limit} {incr depth} {
  foreach inst [dict get $levels $depth] {
    set net [trim_output $inst]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && [$net getITermCount] == 0 && [$net getBTermCount] == 0} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}

# One trunk inverter at their middle
set trunk [odb::dbInst_create $block $trunk_master clock_trunk]
$trunk setLocation [expr {$sum_x / [llength $kept]}] [expr {$sum_y / [llength $kept]}]
$trunk setPlacementStatus PLACED
[$trunk findITerm A] connect $root_net
set trunk_net [odb::dbNet_create $block clock_trunk_net]
$trunk_net setSigType CLOCK
[$trunk findITerm Y] connect $trunk_net
foreach inst $kept {
  [$inst findITerm A] connect $trunk_net
}
puts "partition_tree_trim: $removed inverters removed, a clkinv_16 trunk at\
  ([expr {$sum_x / [llength $kept] / 1000.0}], [expr {$sum_y / [llength $kept] / 1000.0}]) um\
  drives [llength $kept]"
global_connect
detailed_placement
check_placement -verbose
