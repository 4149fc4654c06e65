# The partition's own tree shortened after the builder: the history clock
# gates hang on the clock pin's net, and the ungated tree's upper levels give
# way to one trunk inverter
#
# The builder puts its root clkbuf_16 ahead of every sink of the clock pin, the
# history gates too, and lays the ungated tree to the registers in the north
# half as a chain of clkinv_8 pairs that each drive one or two cells. Built of
# clock cells, the gated branch (root 0.34 ns, gate 0.40 ns, the gated tree's
# own clkbuf_16 root 0.43 ns and two inverters) and the ungated branch (root
# and six inverters) both came to about 1.9 ns at ss on the routed partition,
# over the specification's 1.8 ns (run 22). Here:
# - each history gate takes its clock from the clock pin's net, ahead of the
#   root, which leaves the root's 0.34 ns out of the gated branch;
# - the ungated tree keeps its cells from depth PARTITION_TRUNK_DEPTH down
#   (counted in inverters below the root), and one clkinv_16 at their middle,
#   driven by the root, drives them all. The depth is even, so the trunk
#   inverter is one inverter in place of an odd count, and every register stays
#   on the true clock.
# On release 1.4's placement with placement estimates both branches came from
# 1.74 / 1.76 ns to 1.34 / 1.38 ns at ss (gated / ungated).
#
# The script stops where the builder's tree is not of that shape: any buffer
# below the root, or any clock pin other than a tree cell's above that depth.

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
set gates {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && [trim_is_gate [$iterm getInst]] && [[$iterm getMTerm] getName] eq "CLK"} {
    lappend gates $iterm
  }
}
if {[llength $gates] == 0} {
  error "partition_tree_trim: no clock gate behind the root"
}
lassign [$root getLocation] root_x root_y
set gate_master [$db findMaster $::env(HISTORY_GATE_CELL)]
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
  $iterm disconnect
  $iterm connect $port_net
  $gate swapMaster $gate_master
  $gate setLocation $root_x $root_y
  [lindex $gated_roots 0] setLocation $root_x $root_y
}
puts "partition_tree_trim: [llength $gates] history gates on the clock pin's net"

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
      error "partition_tree_trim: [$inst getName] at depth $depth, above the trunk's depth $depth_limit"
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
  puts "partition_tree_trim: depth $depth, [llength $cells] inverters"
}
if {![dict exists $levels $depth_limit]} {
  error "partition_tree_trim: no inverter at depth $depth_limit"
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
