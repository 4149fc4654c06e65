# Before the tree: tie cells padded, spare clocks released, history clock gate copied

source [file join [file dirname [file normalize [info script]]] tie_padding.tcl]
source [file join [file dirname [file normalize [info script]]] spare_cells.tcl]

# Spare flip-flops within the tree's span made the builder's tree 0.4 ns
# longer (1.57 to 1.97 ns): they join the leaves once it is built.
spare_release_clocks [ord::get_db_block] spare

# History clock gate, one copy per group of its registers, in columns by x and
# rows by y
# With a single gate and data buffers the partition's own tree came out 4 ps
# over its 1.8 ns at ss with derate (run 13), and four copies by x gave the
# shorter tree then. Built of clock cells, the tree is set by the gated branch,
# and the builder reached the registers in 2.0 ns with one copy, 2.0 with four,
# 2.1 with eight and 1.88 ns with two copies side by side.
set block [ord::get_db_block]
set gate [$block findInst u_history.u_clock_gate.u_cell]
if {$gate eq "NULL"} {
  error "partition_pre_cts: no history clock gate"
}
set gated_net [[$gate findITerm GCLK] getNet]
set sinks {}
foreach iterm [$gated_net getITerms] {
  if {[$iterm getInst] ne $gate} {
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $x $y $iterm]
  }
}
set sinks [lsort -integer -index 0 $sinks]
set columns $::env(HISTORY_GATE_COLUMNS)
set rows $::env(HISTORY_GATE_ROWS)
set column_size [expr {([llength $sinks] + $columns - 1) / $columns}]
set groups {}
for {set column 0} {$column < $columns} {incr column} {
  set first [expr {$column * $column_size}]
  set strip [lsort -integer -index 1 [lrange $sinks $first [expr {$first + $column_size - 1}]]]
  set row_size [expr {([llength $strip] + $rows - 1) / $rows}]
  for {set row 0} {$row < $rows} {incr row} {
    set first [expr {$row * $row_size}]
    lappend groups [lmap item [lrange $strip $first [expr {$first + $row_size - 1}]] {lindex $item 2}]
  }
}

set copy 0
foreach members $groups {
  if {$copy == 0} {
    set cell $gate
  } else {
    set cell [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$copy"]
    foreach pin {CLK GATE SCE} {
      [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated_net getName]_copy$copy"]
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
  incr copy
}
global_connect
detailed_placement
check_placement -verbose
