# Clock mux and root buffer at the northeast corner of the PLL keep-out

source $::env(TOP_FLOORPLAN_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Lower-left corner of the first free stretch of a row at or east of x, in database units
proc free_spot {inst x y} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || [$box xMax] <= $x} {
      continue
    }
    set site [[$row getSite] getWidth]
    set spot [expr {[$box xMin] + max(0, ($x - [$box xMin] + $site - 1) / $site) * $site}]
    while {$spot + $width <= [$box xMax]} {
      set clash 0
      foreach other [$block getInsts] {
        if {$other eq $inst || [$other getPlacementStatus] eq "NONE"} {
          continue
        }
        set other_box [$other getBBox]
        if {[$other_box xMax] > $spot && [$other_box xMin] < $spot + $width
            && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
          set clash 1
          set spot [expr {[$box xMin] + (([$other_box xMax] - [$box xMin] + $site - 1) / $site) * $site}]
          break
        }
      }
      if {!$clash} {
        return [list $spot [$box yMin] [$row getOrient]]
      }
    }
  }
  error "top_clock_root: no free site near ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
}

proc place_firm {inst x y} {
  lassign [free_spot $inst $x $y] spot_x spot_y orient
  $inst setOrient $orient
  $inst setLocation $spot_x $spot_y
  $inst setPlacementStatus FIRM
  return [expr {$spot_x + [[$inst getMaster] getWidth]}]
}

# The mux is the one load of the PLL's clock output.
set pll {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::floorplan(pll_master)} {
    set pll $inst
  }
}
set pll_clock [[$pll findITerm CLK] getNet]
set mux {}
foreach iterm [$pll_clock getITerms] {
  if {[$iterm getInst] ne $pll} {
    lappend mux [$iterm getInst]
  }
}
if {[llength $mux] != 1} {
  error "top_clock_root: the PLL's CLK drives [llength $mux] cells, expected the clock mux alone"
}
set core_clock {}
foreach iterm [$mux getITerms] {
  if {[$iterm isOutputSignal]} {
    set core_clock [$iterm getNet]
  }
}

# Both stand a routing cell clear of the keep-out's edge: beside it, the PLL's
# clock output turning east out of the halo's corridor found too few tracks.
lassign $::floorplan(keepout) keep_x1 keep_y1 keep_x2 keep_y2
set corner_x [expr {round(($keep_x2 + 1.0) * $dbu)}]
set corner_y [expr {round(($keep_y2 + 8.0) * $dbu)}]
set next_x [place_firm $mux $corner_x $corner_y]

# Root buffer on the core clock, beside the mux; the tree is built from its output.
set root [insert_buffer -net [$core_clock getName] -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
  -buffer_name clock_root -net_name clock_root]
set root [$block findInst [get_full_name $root]]
place_firm $root $next_x $corner_y
set_dont_touch [list [$mux getName] [$root getName]]
puts "top_clock_root: [$mux getName] and [$root getName] at the keep-out's northeast corner"
