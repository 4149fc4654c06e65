# Before the tree: tie cells padded, spare clocks released, history clock gate split

source [file join [file dirname [file normalize [info script]]] tie_padding.tcl]
source [file join [file dirname [file normalize [info script]]] spare_cells.tcl]

# Spare flip-flops within the tree's span made the builder's tree 0.4 ns
# longer (1.57 to 1.97 ns): they join the leaves once it is built.
spare_release_clocks [ord::get_db_block] spare

# History clock gate, one copy per quarter of its registers by x
# With a single gate the tree builder kept to buffers, and the partition's own
# tree came out 4 ps over its 1.8 ns at ss with derate (run 13). Over four copies
# it builds with inverters as well, which gives the shorter tree. The copies
# alone, with buffers, made the tree longer.
set block [ord::get_db_block]
set gate [$block findInst u_history.u_clock_gate.u_cell]
if {$gate eq "NULL"} {
  error "partition_pre_cts: no history clock gate"
}
set gated_net [[$gate findITerm GCLK] getNet]
set sinks {}
foreach iterm [$gated_net getITerms] {
  if {[$iterm getInst] ne $gate} {
    lappend sinks [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
  }
}
set sinks [lsort -integer -index 0 $sinks]
set quarter_size [expr {([llength $sinks] + 3) / 4}]

for {set quarter 0} {$quarter < 4} {incr quarter} {
  set first [expr {$quarter * $quarter_size}]
  set members [lmap item [lrange $sinks $first [expr {$first + $quarter_size - 1}]] {lindex $item 1}]
  if {$quarter == 0} {
    set cell $gate
  } else {
    set cell [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_quarter$quarter"]
    foreach pin {CLK GATE SCE} {
      [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated_net getName]_quarter$quarter"]
    $net setSigType CLOCK
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $net
    }
    [$cell findITerm GCLK] connect $net
  }

  # at the middle of its registers
  set sum_x 0
  set sum_y 0
  foreach iterm $members {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $cell setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
  $cell setPlacementStatus PLACED
  puts "partition_pre_cts: [$cell getName] clocks [llength $members] history registers"
}
global_connect
detailed_placement
check_placement -verbose
