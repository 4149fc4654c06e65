# Flat timing of track_core in one constraint set at one corner, by path class, with the
# clock arrivals after the clock mux

set mode $::env(CAPTURE_MODE)
set corner $::env(CAPTURE_CORNER)
set report $::env(CAPTURE_REPORT)
file mkdir [file dirname $report]
file delete -force $report.txt $report.rpt $report.arrivals
set failures {}
set figures {}

proc fail {message} {
  lappend ::failures $message
  puts "capture_timing FAIL: $message"
}

proc figure {name value} {
  lappend ::figures $name $value
  puts "capture_timing $name $value"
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

proc stop {message} {
  fail $message
  summary
  exit 1
}

proc ns {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

# inputs
foreach name {CAPTURE_LIBERTY CAPTURE_NETLISTS CAPTURE_TOP CAPTURE_SDC CAPTURE_TOP_SPEF CAPTURE_PARTITION_SPEF
  CAPTURE_PARTITIONS CAPTURE_CLOCK CAPTURE_MUX_PIN CAPTURE_ARRIVAL_LIMIT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "no $name given"
  }
}
set partitions $::env(CAPTURE_PARTITIONS)
set reference ""
if {[info exists ::env(CAPTURE_REFERENCE)]} {
  set reference $::env(CAPTURE_REFERENCE)
}
foreach file [concat $::env(CAPTURE_LIBERTY) $::env(CAPTURE_NETLISTS) $::env(CAPTURE_SDC) \
  $::env(CAPTURE_TOP_SPEF) $::env(CAPTURE_PARTITION_SPEF) $reference] {
  if {![file isfile $file] || [file size $file] == 0} {
    stop "missing or empty input $file"
  }
}

# libraries and netlists
foreach liberty $::env(CAPTURE_LIBERTY) {
  if {[catch {read_liberty $liberty} message]} {
    stop "liberty $liberty: $message"
  }
}
foreach netlist $::env(CAPTURE_NETLISTS) {
  if {[catch {read_verilog $netlist} message]} {
    stop "netlist $netlist: $message"
  }
}
if {[catch {link_design $::env(CAPTURE_TOP)} message] || !$message} {
  stop "link of $::env(CAPTURE_TOP) failed: $message"
}
set black_boxes {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] in {"" NULL}} {
    lappend black_boxes [get_full_name $cell]
  }
}
if {[llength $black_boxes] > 0} {
  stop "[llength $black_boxes] instances without a Liberty cell or a module, such as [lrange $black_boxes 0 3]"
}

# parasitics
# Each SPEF names its own path divider, which the timer must be told before reading it.
proc read_parasitics {file args} {
  set divider /
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match "*D_NET*" $line]} {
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
read_parasitics $::env(CAPTURE_TOP_SPEF)
foreach instance $partitions {
  read_parasitics $::env(CAPTURE_PARTITION_SPEF) -path $instance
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
set ::clock_tree_built 1
foreach sdc $::env(CAPTURE_SDC) {
  if {[catch {read_sdc $sdc} message]} {
    stop "SDC $sdc: $message"
  }
}
set_propagated_clock [all_clocks]

# Drivers without parasitics that have loads; open outputs have no wire to annotate.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  stop "report_parasitic_annotation not understood: [string range $text 0 200]"
}
set listed 0
set loaded {}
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
}
if {$listed != $unannotated + $partial} {
  stop "report_parasitic_annotation listed $listed drivers, counted [expr {$unannotated + $partial}]"
}
figure unannotated [llength $loaded]
if {[llength $loaded] > 0} {
  fail "[llength $loaded] loaded drivers without full parasitics, such as [lrange $loaded 0 2]"
}

# slack over all paths
foreach {name side} {setup_wns max hold_wns min} {
  set slack [ns [sta::worst_slack_cmd $side]]
  figure $name $slack
  if {$slack < 0} {
    fail "$name $slack ns"
  }
}

# slack by path class
# Data checks of the clock between registers and macros, from inputs and to outputs,
# then the recovery and removal checks on the reset pins, which the timer groups apart.
set clock $::env(CAPTURE_CLOCK)
if {[get_clocks -quiet $clock] eq ""} {
  stop "no clock $clock"
}
set classes [dict create \
  internal [list -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_group $clock] \
  input [list -from [all_inputs] -path_group $clock] \
  output [list -to [all_outputs] -path_group $clock] \
  reset [list -path_group asynchronous]]
# A set of constraints that holds the reset inactive leaves no reset paths to time.
if {[info exists ::env(CAPTURE_CLASSES)] && $::env(CAPTURE_CLASSES) ne ""} {
  set classes [dict filter $classes script {class selection} {expr {$class in $::env(CAPTURE_CLASSES)}}]
}
dict for {class selection} $classes {
  foreach {side label} {max setup min hold} {
    set paths [find_timing_paths {*}$selection -path_delay $side -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      fail "no $class $label path"
      continue
    }
    set slack [format %.3f [get_property [lindex $paths 0] slack]]
    figure ${class}_$label $slack
    if {$slack < 0} {
      fail "$class $label slack $slack ns"
    }
    set handle [open $report.rpt a]
    puts $handle "\n$class, $label"
    close $handle
    report_checks {*}$selection -path_delay $side -group_path_count 3 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 3 >> $report.rpt
  }
}

# clock arrivals after the mux
set mux_pin [get_pins -quiet $::env(CAPTURE_MUX_PIN)]
if {$mux_pin eq ""} {
  stop "no pin $::env(CAPTURE_MUX_PIN)"
}
set mux_early [get_property $mux_pin arrival_min_rise]
set mux_late [get_property $mux_pin arrival_max_rise]
if {![string is double -strict $mux_early] || ![string is double -strict $mux_late] || abs($mux_late) > 1e6} {
  stop "no clock arrival at $::env(CAPTURE_MUX_PIN)"
}
figure mux_arrival_ns [format %.3f $mux_late]

# Rising-edge arrival at every register and macro clock pin and every other end of the
# tree, early and late, less the mux output's. Falling-edge registers are listed at the
# rising edge too, which is the same tree.
set clock_pins [dict create]
foreach pin [concat [all_registers -clock_pins] [get_fanout -from $mux_pin -endpoints_only -flat]] {
  dict set clock_pins [get_full_name $pin] $pin
}
set arrivals [dict create]
set unclocked {}
foreach pin [dict values $clock_pins] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  dict set arrivals [get_full_name $pin] [list [format %.4f [expr {$early - $mux_early}]] [format %.4f [expr {$late - $mux_late}]]]
}
if {[dict size $arrivals] == 0} {
  stop "no clock pin with an arrival"
}
figure clock_pins [dict size $arrivals]
if {[llength $unclocked] > 0} {
  fail "[llength $unclocked] clock pins without a clock arrival, such as [lrange $unclocked 0 2]"
}
set latest [tcl::mathfunc::max {*}[lmap times [dict values $arrivals] {lindex $times 1}]]
figure latest_after_mux_ns [format %.3f $latest]
set handle [open $report.arrivals w]
dict for {pin times} $arrivals {
  puts $handle "$pin $times"
}
close $handle

# against the reference set's arrivals
if {$reference ne ""} {
  set handle [open $reference]
  set expected [dict create]
  while {[gets $handle line] >= 0} {
    if {[llength $line] != 3} {
      stop "line not understood in $reference: $line"
    }
    dict set expected [lindex $line 0] [lrange $line 1 2]
  }
  close $handle
  set missing {}
  set extra {}
  set largest 0.0
  set largest_pin ""
  dict for {pin times} $arrivals {
    if {![dict exists $expected $pin]} {
      lappend extra $pin
      continue
    }
    foreach now $times before [dict get $expected $pin] {
      if {abs($now - $before) > $largest} {
        set largest [expr {abs($now - $before)}]
        set largest_pin $pin
      }
    }
  }
  foreach pin [dict keys $expected] {
    if {![dict exists $arrivals $pin]} {
      lappend missing $pin
    }
  }
  figure arrival_difference_ns [format %.3f $largest]
  if {[llength $missing] > 0 || [llength $extra] > 0} {
    fail "clock pins differ from [file tail $reference]: [llength $missing] missing, such as [lrange $missing 0 1], [llength $extra] extra, such as [lrange $extra 0 1]"
  }
  if {$largest > $::env(CAPTURE_ARRIVAL_LIMIT)} {
    fail "arrival after the mux differs by [format %.3f $largest] ns at $largest_pin, limit $::env(CAPTURE_ARRIVAL_LIMIT)"
  }
}

summary
exit [expr {[llength $failures] > 0}]
