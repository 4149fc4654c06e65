# Feedback leaf of the PLL: a clock cell of the same sense as the westernmost
# hit port register's leaf, fed from the same net, at the west end of that row
# and sized so that FB meets the mean clock arrival at the hit port registers
# at every corner

set block [ord::get_db_block]
set feedback_pin $::env(FEEDBACK_PIN)
set feedback [$block findITerm $feedback_pin]
if {$feedback eq "NULL"} {
  error "top_feedback_tap: no pin $feedback_pin"
}

# Rising-edge clock arrival at a pin in one scene, midway between early and late
proc scene_arrival {pin scene} {
  set text [with_output_to_variable report {report_arrival -scene $scene -digits 6 $pin}]
  set text $report
  if {![regexp {\(clk_core \^\) r\s+([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "top_feedback_tap: no rising clock arrival at [get_full_name $pin] in $scene"
  }
  return [expr {($early + $late) / 2.0}]
}

# hit port registers: those whose data pin the hit inputs reach directly
set hit_clock_pins {}
foreach pin [get_fanout -from [get_ports {hit_data[*] hit_valid hit_start}] -endpoints_only] {
  foreach clock_pin [get_pins -of_objects [$pin instance] -filter "is_clock"] {
    lappend hit_clock_pins [get_full_name $clock_pin]
  }
}
set hit_clock_pins [lsort -unique $hit_clock_pins]
if {[llength $hit_clock_pins] == 0} {
  error "top_feedback_tap: no hit port registers found"
}

# westernmost hit port register, its leaf and the net above that leaf
set west {}
foreach name $hit_clock_pins {
  set iterm [$block findITerm $name]
  set x [lindex [[$iterm getInst] getLocation] 0]
  if {$west eq "" || $x < $west_x} {
    set west $iterm
    set west_x $x
  }
}
set leaf_net [$west getNet]
set leaf {}
foreach iterm [$leaf_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set leaf [$iterm getInst]
  }
}
if {$leaf eq ""} {
  error "top_feedback_tap: no driver of [$leaf_net getName]"
}
set parent_net {}
foreach iterm [$leaf getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
    set parent_net [$iterm getNet]
  }
}
if {$parent_net eq ""} {
  error "top_feedback_tap: leaf [$leaf getName] has no input net"
}

# The new leaf stands by the westernmost register and drives FB alone. A
# clock inverter leaf has the inverted clock at its input, so the tap is then
# an inverter too.
set inverting [regexp {__clkinv_} [[$leaf getMaster] getName]]
set candidates [lmap master $::env(FEEDBACK_CELLS) {
  if {[regexp {__clkinv_} $master] != $inverting} continue
  set master
}]
if {[llength $candidates] == 0} {
  error "top_feedback_tap: no cell of FEEDBACK_CELLS has the sense of [[$leaf getMaster] getName]"
}
set dbu [$block getDbUnitsPerMicron]
lassign [[$west getInst] getLocation] west_x west_y
set tap [odb::dbInst_create $block [$leaf getMaster] feedback_leaf]
$tap setLocation $west_x $west_y
$tap setPlacementStatus PLACED
set tap_net [odb::dbNet_create $block feedback_tap]
$tap_net setSigType CLOCK
foreach iterm [$tap getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm connect $parent_net
  } elseif {[$iterm isOutputSignal]} {
    $iterm connect $tap_net
  }
}
$feedback connect $tap_net
global_connect
set tap_name [$tap getName]
puts "top_feedback_tap: $tap_name on [$parent_net getName], beside [[$west getInst] getName], leaf of the row [$leaf getName]"
estimate_parasitics -placement

# The size that sits closest to the hit port mean at the worse corner is kept.
set scenes [lmap scene [sta::scenes] {$scene name}]
set means {}
foreach scene $scenes {
  set times [lmap name $hit_clock_pins {scene_arrival [get_pins $name] $scene}]
  dict set means $scene [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
}
set best {}
foreach master $candidates {
  replace_cell $tap_name $master
  estimate_parasitics -placement
  set worst 0.0
  set offsets {}
  foreach scene $scenes {
    set offset [expr {[scene_arrival [get_pins $feedback_pin] $scene] - [dict get $means $scene]}]
    lappend offsets [format "%s %+.3f" $scene $offset]
    set worst [expr {max($worst, abs($offset))}]
  }
  puts "top_feedback_tap: $master, FB against the hit port mean: [join $offsets {, }]"
  if {$best eq "" || $worst < $best_worst} {
    set best $master
    set best_worst $worst
  }
}
replace_cell $tap_name $best
set_dont_touch [get_cells $tap_name]
estimate_parasitics -placement
puts [format "top_feedback_tap: %s kept, worst offset %.3f ns" $best $best_worst]
