# Spare cell groups for a later fix in metal

proc spare_read_plan {path} {
  set script {
import json, sys
plan = json.load(open(sys.argv[1]))
def pairs(cells):
    return " ".join(f"{name} {count}" for name, count in cells.items())
kinds = " ".join(f"{kind} {{{pairs(cells)}}}" for kind, cells in plan["kinds"].items())
print(f'prefix {plan["prefix"]} tie_cell {plan["tie_cell"]} groups {{{" ".join(plan["groups"])}}}'
      f' kind_of {{{pairs(plan["groups"])}}} kinds {{{kinds}}}')
}
  set plan [exec python3 -c $script $path]
  dict for {group kind} [dict get $plan kind_of] {
    if {![dict exists [dict get $plan kinds] $kind]} {
      error "spare_cells: group $group is of kind $kind, which the plan does not list"
    }
  }
  return $plan
}

proc spare_group_cells {plan group} {
  return [dict get [dict get $plan kinds] [dict get [dict get $plan kind_of] $group]]
}

# Moves an anchor to the nearest spot where the group's box stays inside the
# core and clear of every box in forbidden, in steps of 5 um.
proc spare_free_anchor {anchor half_width half_height core forbidden} {
  lassign $anchor x0 y0
  lassign $core core_x0 core_y0 core_x1 core_y1
  set step 5.0
  for {set ring 0} {$ring <= 100} {incr ring} {
    set candidates {}
    for {set i -$ring} {$i <= $ring} {incr i} {
      set j [expr {$ring - abs($i)}]
      lappend candidates [list $i $j] [list $i [expr {-$j}]]
    }
    foreach offset [lsort -unique $candidates] {
      set x [expr {$x0 + [lindex $offset 0] * $step}]
      set y [expr {$y0 + [lindex $offset 1] * $step}]
      set box [list [expr {$x - $half_width}] [expr {$y - $half_height}] \
        [expr {$x + $half_width}] [expr {$y + $half_height}]]
      if {[lindex $box 0] < $core_x0 || [lindex $box 1] < $core_y0
          || [lindex $box 2] > $core_x1 || [lindex $box 3] > $core_y1} {
        continue
      }
      set clear 1
      foreach other $forbidden {
        lassign $other ox0 oy0 ox1 oy1
        if {[lindex $box 0] < $ox1 && [lindex $box 2] > $ox0 && [lindex $box 1] < $oy1 && [lindex $box 3] > $oy0} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return [list $x $y]
      }
    }
  }
  error "spare_cells: no free spot within 500 um of $anchor"
}

# Boxes in um that no group may touch: blockages of either kind, macros with
# their halo, and the level's own list
proc spare_forbidden {block halo extra} {
  set dbu [$block getDbUnitsPerMicron]
  set boxes $extra
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
        [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
    }
  }
  return $boxes
}

# One group: its tie cell, the gates with every input on the tie's low
# output, the flip-flops with D low, RESET_B high and CLK on the clock net.
# Gates keep dont_touch. The flip-flops stay free, since the tree builder
# stops at a dont_touch sink.
proc spare_place_group {block plan group anchor clock_net} {
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set prefix [dict get $plan prefix]

  set tie [odb::dbInst_create $block [$db findMaster [dict get $plan tie_cell]] "${prefix}_${group}_tie"]
  set low [odb::dbNet_create $block "${prefix}_${group}_lo"]
  set high [odb::dbNet_create $block "${prefix}_${group}_hi"]
  [$tie findITerm LO] connect $low
  [$tie findITerm HI] connect $high
  $tie setDoNotTouch 1
  set insts [list $tie]

  foreach {master_name count} [spare_group_cells $plan $group] {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare_cells: no master $master_name"
    }
    regsub {^sky130_fd_sc_hd__} $master_name {} type
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master "${prefix}_${group}_${type}_${index}"]
      set flop [expr {[$master findMTerm CLK] ne "NULL"}]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        set pin [$mterm getName]
        if {$flop && $pin eq "CLK"} {
          $iterm connect $clock_net
        } elseif {$flop && $pin eq "RESET_B"} {
          $iterm connect $high
        } else {
          $iterm connect $low
        }
      }
      if {!$flop} {
        $inst setDoNotTouch 1
      }
      lappend insts $inst
    }
  }

  foreach net [list $low $high] {
    $net setDoNotTouch 1
  }

  # two rows about the anchor; legalization takes them onto sites
  lassign $anchor x y
  set row_width 0
  foreach inst $insts {
    incr row_width [[$inst getMaster] getWidth]
  }
  set row_width [expr {$row_width / 2}]
  set cursor 0
  set row 0
  foreach inst $insts {
    if {$row == 0 && $cursor >= $row_width} {
      set cursor 0
      set row 1
    }
    set inst_x [expr {round($x * $dbu) - $row_width / 2 + $cursor}]
    set inst_y [expr {round($y * $dbu) + ($row == 0 ? 0 : -[[$inst getMaster] getHeight])}]
    $inst setLocation $inst_x $inst_y
    $inst setPlacementStatus PLACED
    incr cursor [[$inst getMaster] getWidth]
  }
  puts [format "spare_cells: %s at (%.1f, %.1f), %d cells" $group $x $y [llength $insts]]
  return [llength $insts]
}

# Half the width and height in um of a group's two rows
proc spare_group_size {plan group} {
  set db [ord::get_db]
  set width [[$db findMaster [dict get $plan tie_cell]] getWidth]
  set height [[$db findMaster [dict get $plan tie_cell]] getHeight]
  foreach {master_name count} [spare_group_cells $plan $group] {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare_cells: no master $master_name"
    }
    incr width [expr {$count * [$master getWidth]}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {$width / 4.0 / $dbu + 2.0}] [expr {$height / double($dbu) + 1.0}]]
}

# Anchor of a group moved clear of the forbidden boxes; the group's own box
# then joins them, so that no two groups overlap.
proc spare_claim_anchor {plan group point core forbidden_name} {
  upvar $forbidden_name forbidden
  lassign [spare_group_size $plan $group] half_width half_height
  set anchor [spare_free_anchor $point $half_width $half_height $core $forbidden]
  lassign $anchor x y
  lappend forbidden [list [expr {$x - $half_width}] [expr {$y - $half_height}] \
    [expr {$x + $half_width}] [expr {$y + $half_height}]]
  return $anchor
}

# Centers in um of the cells whose names match pattern and whose centers lie
# in box, split by x into parts of equal count; returns each part's mean.
proc spare_cell_means {block pattern box parts} {
  set dbu [$block getDbUnitsPerMicron]
  lassign $box x0 y0 x1 y1
  set points {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2.0 / $dbu}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2.0 / $dbu}]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      lappend points [list $x $y]
    }
  }
  if {[llength $points] < $parts} {
    error "spare_cells: [llength $points] cells match $pattern in $box"
  }
  set points [lsort -real -index 0 $points]
  set means {}
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * [llength $points] / $parts}]
    set last [expr {($part + 1) * [llength $points] / $parts - 1}]
    set sum_x 0.0
    set sum_y 0.0
    foreach point [lrange $points $first $last] {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set count [expr {$last - $first + 1}]
    lappend means [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    puts [format "spare_cells: %d cells of %s about (%.1f, %.1f)" $count $pattern {*}[lindex $means end]]
  }
  return $means
}

proc spare_place_plan {block plan anchors clock_net} {
  set placed 0
  set groups [dict get $plan groups]
  if {[lsort [dict keys $anchors]] ne [lsort $groups]} {
    error "spare_cells: anchors for [lsort [dict keys $anchors]], plan names [lsort $groups]"
  }
  foreach group $groups {
    incr placed [spare_place_group $block $plan $group [dict get $anchors $group] $clock_net]
  }
  global_connect
  puts "spare_cells: [llength $groups] groups, $placed cells"
}

proc spare_clock_root {block name} {
  if {[string first / $name] >= 0} {
    set object [$block findITerm $name]
  } else {
    set object [$block findBTerm $name]
  }
  if {$object eq "NULL" || [$object getNet] eq "NULL"} {
    error "spare_cells: clock root $name is not on a net"
  }
  return [$object getNet]
}

# The spare flip-flops stay off the clock net while the tree is built, so
# that the builder balances the tree for the registers alone.
proc spare_release_clocks {block prefix} {
  set count 0
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {[string match "${prefix}_*" [$inst getName]] && $clock ne "NULL" && [$clock getNet] ne "NULL"} {
      $clock disconnect
      incr count
    }
  }
  puts "spare_cells: $count spare flip-flops off the clock until the tree is built"
}

# Each spare flip-flop joins the nearest leaf of the ungated tree: a net
# reached from the root through buffers and inverters alone that clocks
# flip-flops.
proc spare_attach_clocks {block prefix root {reach_um {}} {leaf_cells {}}} {
  set tree [dict create [$root getName] 1]
  set queue [list $root]
  set leaves {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver {}
    set registers 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm isOutputSignal]} {
        set driver $inst
        continue
      }
      if {[[$iterm getMTerm] getName] eq "CLK" && [$master findMTerm Q] ne "NULL" && ![string match "${prefix}_*" [$inst getName]]} {
        incr registers
        continue
      }
      if {![regexp {__(clk|buf)?(buf|inv)_|__clkdlybuf|__clkinvlp_} [$master getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![dict exists $tree [[$output getNet] getName]]} {
          dict set tree [[$output getNet] getName] 1
          lappend queue [$output getNet]
        }
      }
    }
    if {$registers > 0 && $driver ne ""} {
      set output {}
      foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal]} {
          set output [get_pins "[$driver getName]/[[$iterm getMTerm] getName]"]
        }
      }
      lappend leaves [list $net {*}[$driver getLocation] $registers [get_property $output arrival_max_rise]]
    }
  }
  if {[llength $leaves] == 0} {
    error "spare_cells: no leaf below [$root getName]"
  }

  set sum 0.0
  set registers 0
  foreach leaf $leaves {
    set sum [expr {$sum + [lindex $leaf 3] * [lindex $leaf 4]}]
    incr registers [lindex $leaf 3]
  }
  set mean [expr {$sum / $registers}]

  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set farthest 0
  set far [dict create]
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {![string match "${prefix}_*" [$inst getName]] || $clock eq "NULL" || [$clock getNet] ne "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    set best {}
    foreach leaf $leaves {
      lassign $leaf net leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $net $distance [lindex $leaf 4]]
      }
    }
    if {$reach_um ne "" && [lindex $best 1] > $reach_um * $dbu} {
      dict lappend far [regsub {_[a-z0-9]+_\d+_\d+$} [$inst getName] {}] $inst
      continue
    }
    $clock connect [lindex $best 0]
    set farthest [expr {max($farthest, [lindex $best 1])}]
    set offset [expr {[lindex $best 2] - $mean}]
    if {$count == 0 || $offset < $earliest} {
      set earliest $offset
    }
    if {$count == 0 || $offset > $latest} {
      set latest $offset
    }
    incr count
  }
  puts [format "spare_cells: %d spare flip-flops on the nearest of %d leaves, the farthest %.1f um from it, their drivers %+.3f to %+.3f ns from the leaves' mean %.3f ns" \
    $count [llength $leaves] [expr {$farthest / double($dbu)}] $earliest $latest $mean]
  if {[dict size $far] > 0} {
    spare_own_leaves $block $prefix $root $far $leaf_cells $mean
  }
}

# Spare flip-flops farther than the reach from every leaf of the ungated tree
# get a leaf of their own for each group, a clock buffer beside them fed from
# the root buffer's output through a clkbuf_16 for each band of groups. Of the cells given, the one that brings the leaf's
# output nearest the other leaves' mean is kept.
proc spare_own_leaves {block prefix root far leaf_cells mean {bands 4}} {
  set db [ord::get_db]
  set source {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && [regexp {__clkbuf_} [[[$iterm getInst] getMaster] getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          set source [$output getNet]
        }
      }
    }
  }
  if {$source eq "" || [llength $leaf_cells] == 0} {
    error "spare_cells: no root buffer on [$root getName] or no cells for own spare leaves"
  }

  # The groups are split by y into bands, and one clkbuf_16 at the middle of
  # each band's groups feeds their leaves. With a wire from the root to every
  # group the root's crowded corner ran one met3 track over in global routing,
  # and one buffer for all 14 groups drove 0.67 ns edges on the routed partition.
  set centers {}
  dict for {group members} $far {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    lappend centers [list $group [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }
  set centers [lsort -integer -index 2 $centers]
  set band_size [expr {([llength $centers] + $bands - 1) / $bands}]
  set feed [dict create]
  for {set band 0} {$band * $band_size < [llength $centers]} {incr band} {
    set members [lrange $centers [expr {$band * $band_size}] [expr {($band + 1) * $band_size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach center $members {
      incr sum_x [lindex $center 1]
      incr sum_y [lindex $center 2]
    }
    set trunk [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkbuf_16] clock_leaf_${prefix}_band$band]
    $trunk setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $trunk setPlacementStatus PLACED
    [$trunk findITerm A] connect $source
    set net [odb::dbNet_create $block clock_leaf_${prefix}_band${band}_net]
    $net setSigType CLOCK
    [$trunk findITerm X] connect $net
    foreach center $members {
      dict set feed [lindex $center 0] $net
    }
  }
  set offsets {}
  dict for {group members} $far {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set name "clock_leaf_${group}"
    set leaf [odb::dbInst_create $block [$db findMaster [lindex $leaf_cells 0]] $name]
    $leaf setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $leaf setPlacementStatus PLACED
    [$leaf findITerm A] connect [dict get $feed $group]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$leaf findITerm X] connect $net
    foreach inst $members {
      [$inst findITerm CLK] connect $net
    }
    set best {}
    foreach cell $leaf_cells {
      $leaf swapMaster [$db findMaster $cell]
      estimate_parasitics -placement
      set offset [expr {[get_property [get_pins "$name/X"] arrival_max_rise] - $mean}]
      if {$best eq "" || abs($offset) < abs([lindex $best 1])} {
        set best [list $cell $offset]
      }
    }
    $leaf swapMaster [$db findMaster [lindex $best 0]]
    lappend offsets [lindex $best 1]
    puts [format "spare_cells: %s drives %d spare flip-flops, %s, %+.3f ns from the leaves' mean" \
      $name [llength $members] [lindex $best 0] [lindex $best 1]]
  }
  global_connect
  estimate_parasitics -placement
}
