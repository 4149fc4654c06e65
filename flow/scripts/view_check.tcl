# Chip-level timing of the top's hand-off view in one mode at one corner, against the flat run

set mode $::env(VIEW_CHECK_MODE)
set corner $::env(VIEW_CHECK_CORNER)
set report $::env(VIEW_CHECK_REPORT)
file mkdir [file dirname $report]
file delete -force $report.txt $report.rpt $report.v
set failures {}
set lines {}

proc fail {message} {
  lappend ::failures $message
  puts "view_check FAIL: $message"
}

proc result {} {
  set handle [open $::report.txt w]
  foreach line $::lines {
    puts $handle $line
  }
  foreach message $::failures {
    puts $handle "$::mode $::corner FAIL $message"
  }
  puts $handle "$::mode $::corner [expr {[llength $::failures] > 0 ? "FAIL" : "pass"}]"
  close $handle
}

proc stop {message} {
  fail $message
  result
  exit 1
}

# inputs
foreach name {VIEW_CHECK_LIBERTY VIEW_CHECK_VIEW VIEW_CHECK_SDC VIEW_CHECK_FLAT VIEW_CHECK_CLOCK
  VIEW_CHECK_SDC_CLOCK VIEW_CHECK_TOLERANCE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "no $name given"
  }
}
set tolerance $::env(VIEW_CHECK_TOLERANCE)
if {![string is double -strict $tolerance] || $tolerance <= 0} {
  stop "tolerance $tolerance not understood"
}
foreach file [concat $::env(VIEW_CHECK_LIBERTY) $::env(VIEW_CHECK_VIEW) $::env(VIEW_CHECK_SDC) $::env(VIEW_CHECK_FLAT)] {
  if {![file isfile $file] || [file size $file] == 0} {
    stop "missing or empty input $file"
  }
}

# flat figures
set flat [dict create]
set references [dict create]
set handle [open $::env(VIEW_CHECK_FLAT)]
while {[gets $handle line] >= 0} {
  if {[catch {lindex $line 0} kind]} {
    stop "unparsed line in $::env(VIEW_CHECK_FLAT): $line"
  }
  switch -- $kind {
    port {
      lassign $line -> name direction value
      set slacks [lrange $line 4 end]
      if {[llength $line] != 8 || $value ni {0 1 X}
          || [llength [lsearch -all -regexp $slacks {^(INF|-?[0-9.]+)$}]] != 4} {
        stop "unparsed line in $::env(VIEW_CHECK_FLAT): $line"
      }
      dict set flat $name [list $value {*}$slacks]
    }
    reference {
      lassign $line -> clock pin early late
      dict set references $clock [list $pin $early $late]
    }
    default {
      stop "unparsed line in $::env(VIEW_CHECK_FLAT): $line"
    }
  }
}
close $handle

# libraries and wrapper
foreach liberty [concat $::env(VIEW_CHECK_LIBERTY) $::env(VIEW_CHECK_VIEW)] {
  if {[catch {read_liberty $liberty} message]} {
    stop "liberty $liberty: $message"
  }
}
set cell [get_lib_cells -quiet */track_core]
if {[llength $cell] != 1} {
  stop "[llength $cell] cells named track_core in $::env(VIEW_CHECK_VIEW)"
}
set widths [dict create]
set directions [dict create]
foreach pin [get_lib_pins -of_objects $cell] {
  set name [get_name $pin]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus index]} {
    set width [expr {$index + 1}]
    if {[dict exists $widths $bus]} {
      set width [expr {max($width, [dict get $widths $bus])}]
    }
    dict set widths $bus $width
    dict set directions $bus [get_property $pin direction]
  } elseif {![dict exists $directions $name]} {
    dict set directions $name [get_property $pin direction]
  }
}
set declarations {}
set connections {}
dict for {name direction} $directions {
  set range ""
  if {[dict exists $widths $name]} {
    set range "\[[expr {[dict get $widths $name] - 1}]:0\] "
  }
  lappend declarations "  $direction $range$name;"
  lappend connections "    .$name\($name\)"
}
set handle [open $report.v w]
puts $handle "// Chip wrapper around the track_core view, written by view_check.tcl"
puts $handle "module chip ([join [dict keys $directions] {, }]);"
puts $handle [join $declarations "\n"]
puts $handle "  track_core u_core (\n[join $connections ",\n"]\n  );"
puts $handle "endmodule"
close $handle
read_verilog $report.v
if {[catch {link_design chip} message] || !$message} {
  stop "link of the wrapper failed: $message"
}

set chip_ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
set flat_ports [lsort [dict keys $flat]]
if {$chip_ports ne $flat_ports} {
  set only_view [lmap name $chip_ports {expr {$name in $flat_ports ? [continue] : $name}}]
  set only_flat [lmap name $flat_ports {expr {$name in $chip_ports ? [continue] : $name}}]
  stop "pins only in the view: [lrange $only_view 0 3], ports only in the flat run: [lrange $only_flat 0 3]"
}

# clock, with the period of the view's own clock
set handle [open $::env(VIEW_CHECK_SDC)]
set sdc [read $handle]
close $handle
set sdc_clock $::env(VIEW_CHECK_SDC_CLOCK)
if {![regexp -line "^create_clock -name $sdc_clock -period (\\S+) " $sdc -> period]
    || ![string is double -strict $period]} {
  stop "no period of $sdc_clock in $::env(VIEW_CHECK_SDC)"
}
set clock $::env(VIEW_CHECK_CLOCK)
create_clock -name $clock -period $period [get_ports $clock]
set_propagated_clock [get_clocks $clock]

# The view counts from the clock edge at its input pin in shift, and from the
# PLL output in func. Its port budgets count from the mean arrival at the
# registers of both levels. In func the PLL aligns FB to clk_ref, so the edge
# inside is early by the feedback arrival of the view's corner. In shift
# nothing aligns it, and the budgets count from the reference register's
# arrival. The hand-off gives both, early and late, from the view's own
# extraction.
if {![info exists ::env(VIEW_CHECK_FEEDBACK)] || ![file isfile $::env(VIEW_CHECK_FEEDBACK)]} {
  stop "missing clock arrivals of the hand-off"
}
set handle [open $::env(VIEW_CHECK_FEEDBACK)]
set text [read $handle]
close $handle
set label [expr {$mode eq "func" ? "feedback_arrival_ns" : "${sdc_clock}_reference_arrival_ns"}]
set pattern "^$corner $label (\\S+) early (\\S+) late (\\S+) at (\\S+)\$"
set found [regexp -all -line $pattern $text]
if {$found != 1} {
  stop "$found lines of $label for $corner in $::env(VIEW_CHECK_FEEDBACK)"
}
regexp -line $pattern $text -> arrival early late pin
foreach value [list $arrival $early $late] {
  if {![string is double -strict $value]} {
    stop "arrival at $pin not understood: $arrival $early $late"
  }
}
set spread [expr {($late - $early) / 2.0}]
set frame "arrival $arrival ($early to $late) at $pin"
if {[dict exists $references $sdc_clock]} {
  lassign [dict get $references $sdc_clock] flat_pin flat_early flat_late
  append frame ", flat reference [format %.3f [expr {($flat_early + $flat_late) / 2.0}]] at $flat_pin"
}
set_clock_latency -source [expr {-$arrival}] [get_clocks $clock]
lappend lines "$mode $corner frame $frame"

# Clock arrival inside each port's arcs, from the hand-off
if {![info exists ::env(VIEW_CHECK_PORT_CLOCKS)] || ![file isfile $::env(VIEW_CHECK_PORT_CLOCKS)]} {
  stop "missing port clock arrivals of the hand-off"
}
set port_clocks [dict create]
set handle [open $::env(VIEW_CHECK_PORT_CLOCKS)]
while {[gets $handle line] >= 0} {
  set fields [regexp -inline -all {\S+} $line]
  lassign $fields line_mode line_corner name transition side time
  if {[llength $fields] != 8 || $transition ni {rise fall} || $side ni {early late}
      || ![string is double -strict $time]} {
    stop "unparsed line in $::env(VIEW_CHECK_PORT_CLOCKS): $line"
  }
  if {$line_mode eq $mode && $line_corner eq $corner} {
    dict set port_clocks $name $transition [list $side $time]
  }
}
close $handle
if {[dict size $port_clocks] == 0} {
  stop "no port clock arrivals for $mode $corner in $::env(VIEW_CHECK_PORT_CLOCKS)"
}

# A maximum delay that ignores clock latency, one port and transition at a
# time. The view folds the port's own clock arrival into its arcs, early at
# the register that an input reaches and late at the one that drives an
# output, so the bound is shorter from an input by the one and longer to an
# output by the other. A transition without an arrival has no timed path (the
# reset's assertion), and one that the view still times shows in the
# comparison.
proc max_delay_by_port {args} {
  set bound [lindex $args end]
  set options [lrange $args 0 end-1]
  set at [lsearch -regexp $options {^-(from|to)$}]
  set key [lindex $options $at]
  set others [lreplace $options $at [expr {$at + 1}]]
  set side [expr {$key eq "-from" ? "early" : "late"}]
  foreach port [concat {*}[lindex $options [expr {$at + 1}]]] {
    set name [get_full_name $port]
    if {![dict exists $::port_clocks $name]} {
      stop "no clock arrival for $name in $::env(VIEW_CHECK_PORT_CLOCKS)"
    }
    foreach transition {rise fall} {
      if {![dict exists $::port_clocks $name $transition]} {
        continue
      }
      lassign [dict get $::port_clocks $name $transition] port_side time
      if {$port_side ne $side} {
        stop "$name has a $port_side clock arrival, its maximum delay needs the $side one"
      }
      # The timer lists the calling command's words, which {*} would upset.
      set moved [expr {$side eq "early" ? $bound - $time : $bound + $time}]
      eval [linsert $others 0 set_max_delay] [list -${transition}_[string range $key 1 end] $port $moved]
    }
    incr ::moved_ports
  }
}
set moved_ports 0

# port budgets, from the hand-off constraints
# Port delays take the clock's source latency by default. Here it stands for
# the core's own insertion, which the budgets already count from, so every
# port delay is marked as including it.
set command ""
set applied [dict create]
foreach line [split $sdc "\n"] {
  append command $line "\n"
  if {![info complete $command]} {
    continue
  }
  set command [string trim $command]
  set name [lindex [split $command] 0]
  switch -- $name {
    set_input_delay - set_output_delay {
      # The timer takes a reference register's late arrival on setup paths
      # and its early one on hold paths. Against the mean this puts an input
      # half the spread later on setup and earlier on hold, and an output's
      # required time half the spread later on setup and earlier on hold.
      if {[regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $command "" command]} {
        set max [string match "* -max *" $command]
        set min [string match "* -min *" $command]
        if {$max == $min || ![regexp {^(set_\w+) (-?[0-9.]+) (.*)$} $command -> head value tail]} {
          stop "port delay not understood: $command"
        }
        set move [expr {($name eq "set_input_delay") == $max ? $spread : -$spread}]
        set command "$head [format %.4f [expr {$value + $move}]] $tail"
      }
      if {![regsub "\\\[get_clocks \\{$sdc_clock\\}\\\]" $command "\[get_clocks $clock\] -source_latency_included" command]} {
        stop "port delay not on $sdc_clock: $command"
      }
    }
    set_clock_uncertainty {
      if {[lindex $command end] ne $sdc_clock} {
        set command ""
        continue
      }
      set command [lreplace $command end end $clock]
    }
    set_max_delay {
      # The view's arcs start at its clock's edge inside, and the source
      # latency that puts that edge in the frame is dropped with the clock
      # latency. Each port's bound moves by its own arrival instead.
      if {[string match "* -ignore_clock_latency*" $command]} {
        set from [string match "* -from *" $command]
        set to [string match "* -to *" $command]
        if {$from == $to || ![regexp {^set_max_delay(\s.*\S)\s+-?[0-9.]+$} $command]} {
          stop "maximum delay not understood: $command"
        }
        set command "max_delay_by_port[string range $command [string length set_max_delay] end]"
      }
    }
    set_timing_derate {
      # The view's setup and hold arcs carry the derates already, and its
      # clock-to-output arcs are nominal delays. The block's derates apply to
      # delays only, so they are given again here. Those on the SRAMs stay
      # out, since the SRAMs sit inside the view.
      if {[string match {*\[get_lib_cells *} $command]} {
        set command ""
        continue
      }
    }
    set_driving_cell {
      # The view and its arrivals count from an ideal edge at its clock pin.
      if {[string match "*\\\[get_ports \\{$clock\\}\\\]" $command]} {
        set command ""
        continue
      }
    }
    set_false_path - set_load - set_case_analysis {}
    default {
      set command ""
      continue
    }
  }
  if {[catch {eval $command} message]} {
    stop "constraint not applied at the chip: $message ($command)"
  }
  dict incr applied $name
  set command ""
}
foreach name {set_input_delay set_output_delay set_clock_uncertainty set_load set_driving_cell set_timing_derate} {
  if {![dict exists $applied $name]} {
    stop "no $name in $::env(VIEW_CHECK_SDC)"
  }
}
lappend lines "$mode $corner constraints $applied"
lappend lines "$mode $corner max_delay_ports $moved_ports moved by their own clock arrival"

# port groups, as the constraints arrange them; a check left out has a false path
# Ports that the case analysis holds must be held at the same value on both
# sides. The clock port is not compared, because its slack is that of every
# path that the clock launches, and the frame above stands for it.
if {$mode eq "func"} {
  set groups {
    hit {{hit_data[*] hit_valid hit_start} {setup hold}}
    link_inputs {{west_rx_data[*] east_rx_data[*]} {setup hold}}
    link_outputs {{west_tx_data[*] east_tx_data[*]} {setup hold}}
    track_outputs {{trk_data[*] trk_valid[*] trk_start scan_out[*]} {setup hold}}
    register_inputs {{reg_req reg_write reg_addr[*] reg_wdata[*]} {setup}}
    register_outputs {{reg_ack reg_rdata[*]} {setup}}
    reset {{rst_n} {setup}}
    untimed {{pll_cfg[*] pll_lock} {}}
  }
  set held {test_mode test_clk scan_en scan_in[*]}
} else {
  set groups {
    hit {{hit_data[*] hit_valid hit_start} {setup hold}}
    link_inputs {{west_rx_data[*] east_rx_data[*]} {setup hold}}
    link_outputs {{west_tx_data[*] east_tx_data[*]} {setup hold}}
    track_outputs {{trk_data[*] trk_valid[*] trk_start} {setup hold}}
    register_inputs {{reg_req reg_write reg_addr[*] reg_wdata[*]} {setup hold}}
    register_outputs {{reg_ack reg_rdata[*]} {setup hold}}
    scan_inputs {{scan_in[*]} {setup hold}}
    scan_outputs {{scan_out[*]} {setup hold}}
    untimed {{pll_cfg[*] pll_lock} {}}
  }
  set held {test_mode scan_en rst_n clk_ref}
}

# every port in exactly one place
set places [dict create]
dict for {group entry} $groups {
  foreach port [get_ports -quiet [lindex $entry 0]] {
    dict lappend places [get_full_name $port] $group
  }
}
foreach port [get_ports -quiet $held] {
  dict lappend places [get_full_name $port] held
}
dict lappend places $clock clock
foreach name $chip_ports {
  if {![dict exists $places $name]} {
    fail "port $name is in no group"
  } elseif {[llength [dict get $places $name]] > 1} {
    fail "port $name is in [join [dict get $places $name] { and }]"
  }
}

# held ports
set held_names [lmap port [get_ports -quiet $held] {get_full_name $port}]
set different {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set view_value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
  set flat_value [lindex [dict get $flat $name] 0]
  if {$view_value ne $flat_value || ($flat_value ne "X") != ($name in $held_names)} {
    lappend different "$name (view $view_value, flat $flat_value)"
  }
}
set line "$mode $corner held [llength $held_names] ports"
if {[llength $different] > 0} {
  append line ", [llength $different] ports held otherwise"
  fail "[llength $different] ports held otherwise than expected, such as [join [lrange $different 0 2] {, }]"
} else {
  append line " at the same value on both"
}
lappend lines $line "$mode $corner clock $clock not compared, the frame stands for it"
puts $line

# Every port and transition of each check, view against flat; a slack of INF
# means no timed path.
proc worst_of {values} {
  set values [lsearch -all -inline -not -exact $values INF]
  if {[llength $values] == 0} {
    return none
  }
  return [format %.3f [tcl::mathfunc::min {*}$values]]
}
set widest {-1 {} {}}
dict for {group entry} $groups {
  lassign $entry patterns checks
  set ports [get_ports -quiet $patterns]
  if {[llength $ports] == 0} {
    fail "$group: no ports $patterns at the chip"
    continue
  }
  foreach check {setup hold} side {max min} offset {1 3} {
    set view_values {}
    set flat_values {}
    set one_sided {}
    set compared 0
    set timed_ports 0
    set group_widest {-1 {}}
    foreach port $ports {
      set name [get_full_name $port]
      set timed 0
      foreach transition {rise fall} index [list $offset [expr {$offset + 1}]] {
        set view [get_property $port slack_${side}_$transition]
        set flat_slack [lindex [dict get $flat $name] $index]
        foreach value [list $view $flat_slack] {
          if {$value ne "INF" && ![string is double -strict $value]} {
            stop "slack $value at $name not understood"
          }
        }
        lappend view_values $view
        lappend flat_values $flat_slack
        if {$view eq "INF" && $flat_slack eq "INF"} {
          continue
        }
        set timed 1
        if {$view eq "INF" || $flat_slack eq "INF"} {
          lappend one_sided "$name $transition (view [worst_of $view], flat [worst_of $flat_slack])"
          continue
        }
        incr compared
        set difference [expr {abs($view - $flat_slack)}]
        if {$difference > [lindex $group_widest 0]} {
          set group_widest [list $difference "$name $transition"]
        }
      }
      incr timed_ports $timed
    }
    set line [format "%s %s %-16s %-5s view %8s flat %8s" $mode $corner $group $check \
      [worst_of $view_values] [worst_of $flat_values]]
    if {$check ni $checks} {
      if {$timed_ports > 0} {
        append line " timed where a false path was expected"
        fail "$group $check timed at $timed_ports ports where a false path was expected"
      } else {
        append line " false path on both"
      }
    } elseif {$compared == 0} {
      append line " missing"
      fail "$group $check timed on neither side"
    } else {
      lassign $group_widest difference where
      set difference [format %.3f $difference]
      append line [format " difference %6s at %s, %d transitions at %d of %d ports" \
        $difference $where $compared $timed_ports [llength $ports]]
      if {$difference > [lindex $widest 0]} {
        set widest [list $difference $where "$group $check"]
      }
      if {$difference > $tolerance} {
        append line " beyond $tolerance"
        fail "$group $check differs by $difference ns at $where, tolerance $tolerance"
      }
      if {$timed_ports != [llength $ports]} {
        append line " untimed ports"
        fail "$group $check timed at $timed_ports of [llength $ports] ports"
      }
    }
    if {[llength $one_sided] > 0} {
      append line " timed on one side only"
      fail "$group $check timed on one side only at [llength $one_sided] transitions,\
        such as [join [lrange $one_sided 0 2] {, }]"
    }
    lappend lines $line
    puts $line
  }
}
lassign $widest difference where group
if {$difference < 0} {
  fail "no port compared"
} else {
  set line "$mode $corner widest $difference at $where ($group), tolerance $tolerance"
  lappend lines $line
  puts $line
}

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $report.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $report.rpt

result
exit [expr {[llength $failures] > 0}]
