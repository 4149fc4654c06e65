# Before the tree: tie cells padded, feedback pin off the clock net

set scripts [file join [file dirname [file normalize [info script]]] .. scripts]
source [file join $scripts tie_padding.tcl]

set feedback [[ord::get_db_block] findITerm $::env(FEEDBACK_PIN)]
if {$feedback eq "NULL" || [$feedback getNet] eq "NULL"} {
  error "pre_cts: $::env(FEEDBACK_PIN) is not on a net"
}
puts "pre_cts: $::env(FEEDBACK_PIN) taken off [[$feedback getNet] getName] until the tree is built"
$feedback disconnect

# Spare flip-flops, off the net until the tree is built
source $::env(TOP_FLOORPLAN_TCL)
set block [ord::get_db_block]
source [file join $scripts spare_cells.tcl]
spare_release_clocks $block spare

# Window clock gates, one per layer pair and sector
# Each window gate clocks its pair's bank across all four sectors, so its
# tree left the common path with the delay registers that feed the bank near
# the root, and on-chip variation on the separate branches took about 450
# hold buffers on these copies (run 13). A clone per sector, fed by the tree
# where that sector's delay registers are, keeps the two on one branch.
set dbu [$block getDbUnitsPerMicron]
set side $::floorplan(partition_side)
set sector_bounds {}
foreach west [lrange $::floorplan(partition_x) 0 end-1] east [lrange $::floorplan(partition_x) 1 end] {
  lappend sector_bounds [expr {round(($west + $side + $east) / 2.0 * $dbu)}]
}

set window_gates {}
foreach inst [$block getInsts] {
  if {[regexp {^u_window\.g_pair\\?\[\d+\\?\]\.u_clock_gate\.u_cell$} [$inst getName]]} {
    lappend window_gates $inst
  }
}
if {[llength $window_gates] != 4} {
  error "pre_cts: [llength $window_gates] window clock gates, expected 4"
}

foreach gate $window_gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set groups [dict create]
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getInst] eq $gate} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set sector 0
    foreach bound $sector_bounds {
      if {$x >= $bound} {
        incr sector
      }
    }
    dict lappend groups $sector $iterm
  }

  foreach sector [lsort -integer [dict keys $groups]] {
    set sinks [dict get $groups $sector]
    if {$sector == [lindex [lsort -integer [dict keys $groups]] 0]} {
      set cell $gate
    } else {
      set cell [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_sector$sector"]
      foreach pin {CLK GATE SCE} {
        [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_sector$sector"]
      $net setSigType CLOCK
      foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
      }
      [$cell findITerm GCLK] connect $net
    }

    # at the middle of its registers
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $cell setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    $cell setPlacementStatus PLACED
    puts "pre_cts: [$cell getName] clocks [llength $sinks] registers of sector $sector"
  }
}
global_connect
detailed_placement
check_placement -verbose
