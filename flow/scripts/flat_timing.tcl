# Flat timing of track_core with its partitions, one mode at one corner

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)
file mkdir [file dirname $report]
file delete -force $report.txt $report.rpt ${report}_ports.txt
set failures {}
set figures {}

proc fail {message} {
  lappend ::failures $message
  puts "flat_timing FAIL: $message"
}

proc figure {name value} {
  lappend ::figures $name $value
  puts "flat_timing $name $value"
}

# One line for the summary: figures, then pass or the findings
proc summary {} {
  set line [list $::mode $::corner {*}$::figures]
  if {[llength $::failures] > 0} {
    lappend line FAIL [join $::failures "; "]
  } else {
    lappend line pass
  }
  set handle [open $::report.txt w]
  puts $handle [join $line " "]
  close $handle
}

# A session that cannot go on still leaves its line.
proc stop {message} {
  fail $message
  summary
  exit 1
}

proc ns {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

# inputs
foreach name {FLAT_LIBERTY FLAT_NETLISTS FLAT_TOP FLAT_SDC FLAT_TOP_SPEF FLAT_PARTITION FLAT_PARTITION_SPEF
  FLAT_PARTITION_INSTANCES FLAT_UNANNOTATED_LIMIT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "no $name given"
  }
}
set partitions $::env(FLAT_PARTITION_INSTANCES)
foreach file [concat $::env(FLAT_LIBERTY) $::env(FLAT_NETLISTS) $::env(FLAT_SDC) \
  $::env(FLAT_TOP_SPEF) $::env(FLAT_PARTITION_SPEF)] {
  if {![file isfile $file] || [file size $file] == 0} {
    stop "missing or empty input $file"
  }
}

# libraries and netlists
foreach liberty $::env(FLAT_LIBERTY) {
  if {[catch {read_liberty $liberty} message]} {
    stop "liberty $liberty: $message"
  }
}
foreach netlist $::env(FLAT_NETLISTS) {
  if {[catch {read_verilog $netlist} message]} {
    stop "netlist $netlist: $message"
  }
}
if {[catch {link_design $::env(FLAT_TOP)} message] || !$message} {
  stop "link of $::env(FLAT_TOP) failed: $message"
}

# A module that no netlist defines becomes a black box at link, with a
# warning only, so every leaf instance must have a Liberty cell.
set black_boxes {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] in {"" NULL}} {
    lappend black_boxes [get_full_name $cell]
  }
}
if {[llength $black_boxes] > 0} {
  stop "[llength $black_boxes] instances without a Liberty cell or a module, such as [lrange $black_boxes 0 3]"
}
set placed [lsort [lmap cell [get_cells -quiet -hierarchical -filter "ref_name == $::env(FLAT_PARTITION)"] {get_full_name $cell}]]
if {$placed ne [lsort $partitions]} {
  stop "instances of $::env(FLAT_PARTITION) are {$placed}, parasitics are given for {$partitions}"
}

# parasitics
# The SPEF's warnings go to a log of their own, since a name it cannot find
# in the netlist is only a warning to the timer.
proc read_parasitics {file args} {
  set divider /
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
    if {[string match "*D_NET*" $line]} {
      break
    }
  }
  close $handle
  sta::set_path_divider $divider
  set status [catch {read_spef {*}$args $file} message]
  sta::set_path_divider /
  if {$status || !$message} {
    stop "SPEF $file [join $args] not read: $message"
  }
}
log_begin $report.spef.log
read_parasitics $::env(FLAT_TOP_SPEF)
foreach instance $partitions {
  read_parasitics $::env(FLAT_PARTITION_SPEF) -path $instance
}
log_end
set handle [open $report.spef.log]
set spef_warnings [regexp -all -line {^Warning} [read $handle]]
close $handle
figure spef_warnings $spef_warnings
if {$spef_warnings > 0} {
  fail "$spef_warnings warnings while reading SPEF, see $report.spef.log"
}

# constraints
# The clock tree is built, so the SDC counts port delays from the mean arrival.
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
  if {[catch {read_sdc $sdc} message]} {
    stop "SDC $sdc: $message"
  }
}
set_propagated_clock [all_clocks]

# Unannotated drivers that have loads, by level. Outputs left open (tie cells'
# spare pins, antenna loads, dangling gates) have no wire to annotate.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  stop "report_parasitic_annotation not understood: [string range $text 0 200]"
}
set by_level [dict create top 0]
foreach instance $partitions {
  dict set by_level $instance 0
}
set handle [open $report.annotation.rpt w]
puts $handle $text
close $handle
set listed 0
set loaded {}
# Drivers stand one space in, the loads that a partial one misses two.
foreach line [split $text "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  incr listed
  set pin [get_pins -quiet $name]
  if {$pin ne "" && [llength [get_fanout -from $pin -pin_levels 1 -flat]] < 2} {
    continue
  }
  lappend loaded $name
  set level top
  foreach instance $partitions {
    if {[string match "$instance/*" $name]} {
      set level $instance
    }
  }
  dict incr by_level $level
}
if {$listed != $unannotated + $partial} {
  stop "report_parasitic_annotation listed $listed drivers, counted [expr {$unannotated + $partial}]"
}
set handle [open $report.annotation.rpt a]
puts $handle "Loaded drivers among them: [llength $loaded]"
puts $handle [join $loaded "\n"]
close $handle
figure unannotated [llength $loaded]
puts "flat_timing drivers without parasitics: $listed, of which loaded by level: $by_level"
if {[llength $loaded] > $::env(FLAT_UNANNOTATED_LIMIT)} {
  fail "[llength $loaded] loaded drivers without full parasitics, limit $::env(FLAT_UNANNOTATED_LIMIT) ($by_level)"
}

# slack
# Judged on the unrounded slack: a miss of under 0.5 ps prints as -0.000.
set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_wns [format %.3f $setup_worst]
set setup_tns [ns [sta::total_negative_slack_cmd max]]
set hold_wns [format %.3f $hold_worst]
set hold_tns [ns [sta::total_negative_slack_cmd min]]
foreach {name value} [list setup_wns $setup_wns setup_tns $setup_tns hold_wns $hold_wns hold_tns $hold_tns] {
  figure $name $value
}
if {$setup_worst < 0} {
  fail "setup slack [format %.4f $setup_worst] ns"
}
if {$hold_worst < 0} {
  fail "hold slack [format %.4f $hold_worst] ns"
}

# clock gate enables
# The gate's latch takes GATE while its clock is low, so GATE is timed to the
# rising edge as clock-gating setup and hold. An enable without a check would
# leave its gate's registers open to a glitch, so it fails.
set gate_setup {}
set gate_hold {}
set gate_pins 0
foreach cell [get_cells -hierarchical *] {
  if {![string match *sdlclkp* [get_property $cell ref_name]]} {
    continue
  }
  set pin [get_pins -of_objects $cell -filter "lib_pin_name==GATE"]
  incr gate_pins
  set late [get_property $pin slack_max]
  set early [get_property $pin slack_min]
  if {![string is double -strict $late] || ![string is double -strict $early]
      || abs($late) > 1e6 || abs($early) > 1e6} {
    fail "clock gate enable [get_full_name $pin] has no setup or hold check"
    continue
  }
  lappend gate_setup $late
  lappend gate_hold $early
}
figure gate_enables $gate_pins
if {$gate_pins == 0} {
  fail "no clock gate found"
} elseif {[llength $gate_setup] > 0} {
  figure gate_enable_setup_ns [format %.3f [tcl::mathfunc::min {*}$gate_setup]]
  figure gate_enable_hold_ns [format %.3f [tcl::mathfunc::min {*}$gate_hold]]
}

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report.rpt

# Worst setup and hold through the outputs of a list of cells (a change's spares, one
# name a line), for the change's record. Every flip-flop of such a change is fed by a
# gate of the list, so the outputs cover the paths that end in the change too.
if {[info exists ::env(FLAT_THROUGH_CELLS)] && $::env(FLAT_THROUGH_CELLS) ne ""} {
  set handle [open $::env(FLAT_THROUGH_CELLS)]
  set names [lsearch -all -inline -not [split [read $handle] "\n"] ""]
  close $handle
  set cells [get_cells -quiet $names]
  if {[llength $names] == 0 || [llength $cells] != [llength $names]} {
    fail "[llength $cells] of the [llength $names] cells in $::env(FLAT_THROUGH_CELLS) found"
  } else {
    set outputs [get_pins -of_objects $cells -filter "direction == output"]
    file delete -force ${report}_through.rpt
    foreach {side label} {max setup min hold} {
      set paths [find_timing_paths -through $outputs -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths] == 0} {
        fail "no $label path through the outputs of the cells in $::env(FLAT_THROUGH_CELLS)"
        continue
      }
      set worst [lindex [lsort -real -index 1 [lmap path $paths {list $path [get_property $path slack]}]] 0]
      figure through_${label}_wns [format %.3f [lindex $worst 1]]
      report_checks -through $outputs -path_delay $side -group_path_count 3 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 3 >> ${report}_through.rpt
    }
  }
}

# Worst slack at each port by its own transition, the port's logic value (X
# unless held by the case analysis), and the port delays' reference registers,
# for the comparison with the hand-off views
set handle [open ${report}_ports.txt w]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set pin $::clock_arrival::chosen($key)
  puts $handle [list reference [lindex [split $key ,] 0] [get_full_name $pin] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

# A maximum delay also ends at pins without a timing check and so without a
# capturing clock (dead ends): antenna diodes, and in func the reset mux input
# that the case analysis cuts off from rst_n. No view arc stands for a dead
# end, so an input that reaches one takes its figure from its worst path to the
# checked ends. One query over every endpoint finds them, since a query from
# every port would more than double the session.
set input_names [lmap port [all_inputs] {get_full_name $port}]
set dead_ends [dict create max {} min {}]
set reaching [dict create max {} min {}]
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count [sta::endpoint_count] -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    if {[get_property $end endpoint_clock] ne "NULL" || [get_property $pin is_port]} {
      continue
    }
    set slack [get_property $end slack]
    dict lappend dead_ends $side [get_full_name $pin]
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      set name [get_full_name $start]
      if {$name in $input_names
          && (![dict exists $reaching $side $name] || $slack < [dict get $reaching $side $name])} {
        dict set reaching $side $name $slack
      }
    }
  }
}
puts "flat_timing ends without a timing check: max {[dict get $dead_ends max]} min {[dict get $dead_ends min]}"

# An input whose slack lies below that of every dead end it reaches keeps it.
# Otherwise its paths come one per endpoint in slack order, and the worst
# checked end comes at most one place after all the dead ends.
proc port_slack {port side transition} {
  set name [get_full_name $port]
  set slack [get_property $port slack_${side}_$transition]
  if {$slack eq "INF" || ![dict exists $::reaching $side $name]
      || $slack < [dict get $::reaching $side $name] - 1e-5} {
    return $slack
  }
  set count [expr {[llength [dict get $::dead_ends $side]] + 1}]
  foreach end [find_timing_paths -${transition}_from $port -path_delay $side -group_path_count $count \
      -endpoint_path_count 1 -sort_by_slack] {
    if {[get_property $end endpoint_clock] ne "NULL" || [get_property [get_property $end endpoint] is_port]} {
      return [get_property $end slack]
    }
  }
  return INF
}

foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
  set line [list port [get_full_name $port] [get_property $port direction] \
    [sta::pin_sim_logic_value [sta::get_port_pin $port]]]
  foreach side {max min} {
    foreach transition {rise fall} {
      lappend line [port_slack $port $side $transition]
    }
  }
  puts $handle $line
}
close $handle

# paths across the partition boundary
set boundary [dict create top_to_partition {} partition_to_top {}]
foreach instance $partitions {
  foreach pin [get_pins $instance/*] {
    if {[get_property $pin direction] eq "input"} {
      dict lappend boundary top_to_partition $pin
    } else {
      dict lappend boundary partition_to_top $pin
    }
  }
}
dict for {direction pins} $boundary {
  if {[llength $pins] == 0} {
    stop "no partition pins for $direction"
  }
  foreach {side label} {max setup min hold} {
    set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      fail "no $label path from $direction"
      continue
    }
    set raw [get_property [lindex $ends 0] slack]
    set slack [format %.3f $raw]
    figure ${direction}_$label $slack
    if {$raw < 0} {
      fail "$label slack [format %.4f $raw] ns from $direction"
    }
    set handle [open $report.rpt a]
    puts $handle "\n$direction, $label"
    close $handle
    report_checks -through $pins -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 3 >> $report.rpt
  }
}

# Earliest change at a partition's data inputs, after the mean clock arrival at
# the registers they reach. The partition's constraints take it no earlier
# than FLAT_PARTITION_INPUT_MIN, so a smaller figure would make them optimistic.
if {[info exists ::env(FLAT_PARTITION_INPUT_MIN)] && $::env(FLAT_PARTITION_INPUT_MIN) ne ""} {
  set earliest {}
  foreach instance $partitions {
    set clock_arrivals {}
    set changes {}
    foreach pin [get_pins $instance/*] {
      if {[get_property $pin direction] ne "input"
          || [regexp {/(clk|scan_en|scan_in\[\d+\])$} [get_full_name $pin]]} {
        continue
      }
      foreach end [get_fanout -from $pin -endpoints_only -flat] {
        foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "is_clock"] {
          set time [get_property $clock_pin arrival_min_rise]
          if {[string is double -strict $time] && abs($time) < 1e6} {
            dict set clock_arrivals [get_full_name $clock_pin] $time
          }
        }
      }
      foreach load [get_fanout -from $pin -pin_levels 1 -flat] {
        foreach property {arrival_min_rise arrival_min_fall} {
          set time [get_property $load $property]
          if {[string is double -strict $time] && abs($time) < 1e6} {
            lappend changes $time
          }
        }
      }
    }
    if {[dict size $clock_arrivals] == 0 || [llength $changes] == 0} {
      fail "no timed input or port register in $instance"
      continue
    }
    set values [dict values $clock_arrivals]
    set mean_clock [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    lappend earliest [expr {[tcl::mathfunc::min {*}$changes] - $mean_clock}]
  }
  if {[llength $earliest] > 0} {
    set figure [format %.3f [tcl::mathfunc::min {*}$earliest]]
    figure partition_input_earliest_ns $figure
    if {$figure < $::env(FLAT_PARTITION_INPUT_MIN)} {
      fail "a partition input changes $figure ns after the mean port-register clock, its constraints assume $::env(FLAT_PARTITION_INPUT_MIN)"
    }
  }
}

# clock tree, in the mode that runs on the PLL
if {![info exists ::env(FLAT_CLOCK)] || $::env(FLAT_CLOCK) eq ""} {
  summary
  exit [expr {[llength $failures] > 0}]
}
set clock [get_clocks $::env(FLAT_CLOCK)]
set sources [lmap pin [get_property $clock sources] {get_full_name $pin}]
if {$sources ne [list $::env(FLAT_CLOCK_SOURCE)]} {
  stop "clock $::env(FLAT_CLOCK) starts at $sources, not at $::env(FLAT_CLOCK_SOURCE)"
}

# Rising-edge arrival at a pin, midway between early and late
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]
      || abs($early) > 1e6 || abs($late) > 1e6} {
    return {}
  }
  return [list $early $late [expr {($early + $late) / 2.0}]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Registers of the top and of every partition; macros and clock gates are no
# registers here.
set macros $::env(FLAT_MACRO_CELLS)
set registers {}
foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clock] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in $macros} {
    continue
  }
  lappend registers $pin
}
# Only rising-edge arrivals are measured, so a falling-edge register stops the
# check, unless FLAT_FALLING_REGISTERS names it: the scan chains' head
# registers take the falling edge on purpose, and only while shifting.
set expected_falling {}
if {[info exists ::env(FLAT_FALLING_REGISTERS)]} {
  set expected_falling $::env(FLAT_FALLING_REGISTERS)
}
set falling {}
set falling_expected 0
foreach pin [all_registers -clock_pins -edge_triggered -fall_clock $clock] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in $macros} {
    continue
  }
  set listed 0
  foreach pattern $expected_falling {
    if {[string match $pattern [get_full_name $cell]]} {
      set listed 1
    }
  }
  if {$listed} {
    incr falling_expected
  } else {
    lappend falling [get_full_name $pin]
  }
}
figure falling_edge_registers $falling_expected
if {[llength $falling] > 0} {
  stop "[llength $falling] registers on the falling edge of [get_full_name $clock], such as [lrange $falling 0 2]"
}
set arrivals {}
set unclocked {}
foreach pin $registers {
  set times [arrival $pin]
  if {$times eq ""} {
    lappend unclocked [get_full_name $pin]
  } else {
    lappend arrivals [list [get_full_name $pin] {*}$times]
  }
}
if {[llength $arrivals] == 0} {
  stop "no register with a clock arrival from [get_full_name $clock]"
}
if {[llength $unclocked] > 0} {
  fail "[llength $unclocked] registers without a clock arrival, such as [lrange $unclocked 0 2]"
}

# insertion from the PLL output and skew over the flat design
set latest [lindex [lsort -real -index 2 $arrivals] end]
set order [lsort -real -index 3 $arrivals]
set first [lindex $order 0]
set last [lindex $order end]
set insertion [format %.3f [lindex $latest 2]]
set skew [format %.3f [expr {[lindex $last 3] - [lindex $first 3]}]]
figure insertion_ns $insertion
figure skew_ns $skew
if {$::env(FLAT_INSERTION_LIMIT) ne "" && $insertion > $::env(FLAT_INSERTION_LIMIT)} {
  fail "insertion $insertion ns at [lindex $latest 0], limit $::env(FLAT_INSERTION_LIMIT)"
}
if {$skew > $::env(FLAT_SKEW_LIMIT)} {
  fail "skew $skew ns from [lindex $first 0] to [lindex $last 0], limit $::env(FLAT_SKEW_LIMIT)"
}

# hit port registers: those whose data pin a hit input reaches
set hit_registers {}
foreach port [get_ports $::env(FLAT_HIT_PORTS)] {
  set reached 0
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock"] {
      lappend hit_registers [get_full_name $clock_pin]
      set reached 1
    }
  }
  if {!$reached} {
    fail "hit input [get_full_name $port] reaches no register"
  }
}
set hit_registers [lsort -unique $hit_registers]
set hit_times {}
foreach name $hit_registers {
  set times [arrival [get_pins $name]]
  if {$times ne ""} {
    lappend hit_times [lindex $times 2]
  }
}
figure hit_registers [llength $hit_times]
if {[llength $hit_times] == 0 || [llength $hit_times] != [llength $hit_registers]} {
  stop "[llength $hit_times] of [llength $hit_registers] hit port registers with a clock arrival"
}

# feedback tap against the mean of the hit port registers
set hit_mean [mean $hit_times]
set feedback [arrival [get_pins $::env(FLAT_FEEDBACK_PIN)]]
if {$feedback eq ""} {
  stop "$::env(FLAT_FEEDBACK_PIN) has no clock arrival"
}
set offset [format %.3f [expr {[lindex $feedback 2] - $hit_mean}]]
figure feedback_offset_ns $offset
if {abs($offset) > $::env(FLAT_FEEDBACK_LIMIT)} {
  fail "feedback tap $offset ns from the mean arrival at the hit port registers, limit $::env(FLAT_FEEDBACK_LIMIT)"
}

# groups of clock sinks
proc group_line {label times} {
  if {[llength $times] == 0} {
    return [format "  %-28s none" $label]
  }
  set mids [lmap item $times {lindex $item 3}]
  set lates [lmap item $times {lindex $item 2}]
  return [format "  %-28s %6d pins, mean %.3f, from %.3f to %.3f, latest %.3f" $label [llength $mids] \
    [mean $mids] [tcl::mathfunc::min {*}$mids] [tcl::mathfunc::max {*}$mids] [tcl::mathfunc::max {*}$lates]]
}
set groups [dict create top {}]
foreach instance $partitions {
  dict set groups $instance {}
}
foreach item $arrivals {
  set level top
  foreach instance $partitions {
    if {[string match "$instance/*" [lindex $item 0]]} {
      set level $instance
    }
  }
  dict lappend groups $level $item
}
set macro_times {}
foreach macro $macros {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $macro"] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock"] {
      set times [arrival $pin]
      if {$times ne ""} {
        lappend macro_times [list [get_full_name $pin] {*}$times]
      }
    }
  }
}

# Partition clock pins and the partitions' own trees, on late arrivals like the
# insertion. A hierarchical pin has no arrival in the timer, so a clock pin's
# arrival is taken at the cells that it drives inside the partition, which
# moves the few picoseconds of wire behind the pin to the top's side.
proc limit_text {name} {
  if {$::env($name) eq ""} {
    return none
  }
  return $::env($name)
}
foreach name {FLAT_PARTITION_PIN_LIMIT FLAT_PARTITION_TREE_LIMIT} {
  if {![info exists ::env($name)]} {
    stop "no $name given"
  }
}
set partition_lines {}
set pin_worst {}
set tree_worst {}
foreach instance $partitions {
  set clock_pins {}
  foreach pin [get_pins $instance/*] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set lates {}
    foreach load [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $pin]]] {
      if {[get_property $load is_hierarchical] || [get_property $load direction] ne "input"} {
        continue
      }
      if {[get_full_name $clock] ni [lmap item [get_property $load clocks] {get_full_name $item}]} {
        continue
      }
      set times [arrival $load]
      if {$times ne ""} {
        lappend lates [lindex $times 1]
      }
    }
    if {[llength $lates] > 0} {
      lappend clock_pins [list [get_full_name $pin] [tcl::mathfunc::min {*}$lates]]
    }
  }
  set items [dict get $groups $instance]
  if {[llength $clock_pins] != 1 || [llength $items] == 0} {
    fail "$instance has [llength $clock_pins] clock pins with an arrival and [llength $items] clocked registers, expected one pin"
    continue
  }
  lassign [lindex $clock_pins 0] pin_name pin_late
  set register_late [tcl::mathfunc::max {*}[lmap item $items {lindex $item 2}]]
  set tree [expr {$register_late - $pin_late}]
  lappend pin_worst $pin_late
  lappend tree_worst $tree
  set line [format "  %-28s pin %.3f, limit %s; own tree %.3f, limit %s; latest register %.3f" \
    $pin_name $pin_late [limit_text FLAT_PARTITION_PIN_LIMIT] $tree [limit_text FLAT_PARTITION_TREE_LIMIT] $register_late]
  lappend partition_lines $line
  puts "flat_timing$line"
  if {$::env(FLAT_PARTITION_PIN_LIMIT) ne "" && $pin_late > $::env(FLAT_PARTITION_PIN_LIMIT)} {
    fail [format "clock reaches %s at %.3f ns, limit %s" $pin_name $pin_late $::env(FLAT_PARTITION_PIN_LIMIT)]
  }
  if {$::env(FLAT_PARTITION_TREE_LIMIT) ne "" && $tree > $::env(FLAT_PARTITION_TREE_LIMIT)} {
    fail [format "%s own tree %.3f ns from %s to its latest register, limit %s" \
      $instance $tree $pin_name $::env(FLAT_PARTITION_TREE_LIMIT)]
  }
}
if {[llength $pin_worst] > 0} {
  figure partition_pin_ns [format %.3f [tcl::mathfunc::max {*}$pin_worst]]
  figure partition_tree_ns [format %.3f [tcl::mathfunc::max {*}$tree_worst]]
}

set handle [open $report.clock.rpt w]
puts $handle "clock [get_full_name $clock] from $::env(FLAT_CLOCK_SOURCE), $mode $corner, arrivals midway between early and late (ns)"
dict for {level items} $groups {
  puts $handle [group_line "registers $level" $items]
}
puts $handle [group_line "SRAM clock pins" $macro_times]
puts $handle "port reference pins: [lsort [array names ::clock_arrival::chosen]]"
puts $handle [format "  %-28s %6d pins, mean %.3f" "hit port registers" [llength $hit_times] $hit_mean]
puts $handle [format "  %-28s arrival %.3f, offset %s" $::env(FLAT_FEEDBACK_PIN) [lindex $feedback 2] $offset]
puts $handle "earliest [lindex $first 0], latest [lindex $last 0], insertion at [lindex $latest 0]"
puts $handle "partition clock pins and own trees, late arrivals (ns):"
puts $handle [join $partition_lines "\n"]
close $handle

summary
exit [expr {[llength $failures] > 0}]
