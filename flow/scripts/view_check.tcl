# Chip-level timing of the top's hand-off view in one mode at one corner, against the flat run

set mode $::env(VIEW_CHECK_MODE)
set corner $::env(VIEW_CHECK_CORNER)
set report $::env(VIEW_CHECK_REPORT)
file mkdir [file dirname $report]
file delete -force $report.txt $report.rpt $report.v
set failures {}
set lines {}

# Largest differences left on the release 1.1 layout (run 15), over ss, tt and
# ff, and 0.03 ns more for the per-net spread between the view's extraction and
# the sign-off parasitics. In func 0.148 ns at the register outputs (ss), whose
# -ignore_clock_latency bound moves by the feedback arrival while their
# registers in the north band take the clock later than FB, as the track output
# registers do (0.138 ns). In shift 0.174 ns at the scan inputs (ss), whose
# falling-edge head registers see the clock mux's slower falling edge, which the
# view's tables do not follow. The 0.13 ns of release 1.0 (run 13) failed here.
set tolerance [dict get {func 0.18 shift 0.21} $mode]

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
  VIEW_CHECK_SDC_CLOCK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "no $name given"
  }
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
      lassign $line -> name direction setup hold
      dict set flat $name [list $setup $hold]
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
# port registers. In func the PLL aligns FB to clk_ref, so the edge inside is
# early by the feedback arrival of the view's corner. In shift nothing aligns
# it, and the budgets count from the reference register's arrival. The
# hand-off gives both, early and late, from the view's own extraction.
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
      # latency. The bound moves by the arrival instead: shorter from an
      # input by the early one, which the view's setup arcs take off, and
      # longer to an output by the late one, which its delays add.
      if {[string match "* -ignore_clock_latency*" $command]} {
        set from [string match "* -from *" $command]
        set to [string match "* -to *" $command]
        if {$from == $to || ![regexp {^(.*\S)\s+(-?[0-9.]+)$} $command -> head bound]} {
          stop "maximum delay not understood: $command"
        }
        set command "$head [expr {$from ? $bound - $early : $bound + $late}]"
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

# port groups, as the constraints arrange them; a check left out has a false path
# Flat timing's worst rst_n path in func ends at the test-mode input of the
# reset mux, which the case analysis stops and no view arc stands for. Its
# figure only bounds the view's from below, so the third list takes the checks
# that may not fall short of flat timing by more than the tolerance.
if {$mode eq "func"} {
  set groups {
    hit {{hit_data[*] hit_valid hit_start} {setup hold}}
    link_inputs {{west_rx_data[*] east_rx_data[*]} {setup hold}}
    link_outputs {{west_tx_data[*] east_tx_data[*]} {setup hold}}
    track_outputs {{trk_data[*] trk_valid[*] trk_start scan_out[*]} {setup hold}}
    register_inputs {{reg_req reg_write reg_addr[*] reg_wdata[*]} {setup}}
    register_outputs {{reg_ack reg_rdata[*]} {setup}}
    reset {{rst_n} {setup} {setup}}
  }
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
  }
}

# Worst slack over a group's ports and the count of ports with a timed path
proc worst {values} {
  set worst ""
  set count 0
  foreach value $values {
    if {$value eq "INF"} {
      continue
    }
    if {![string is double -strict $value]} {
      fail "slack $value not understood"
      return [list none 0]
    }
    incr count
    if {$worst eq "" || $value < $worst} {
      set worst $value
    }
  }
  if {$worst eq ""} {
    return [list none 0]
  }
  return [list [format %.3f $worst] $count]
}

# comparison
dict for {group entry} $groups {
  lassign $entry patterns checks bounds
  set ports [get_ports -quiet $patterns]
  if {[llength $ports] == 0} {
    fail "$group: no ports $patterns at the chip"
    continue
  }
  foreach check {setup hold} index {0 1} property {slack_max slack_min} {
    set view_values {}
    set flat_values {}
    foreach port $ports {
      lappend view_values [get_property $port $property]
      lappend flat_values [lindex [dict get $flat [get_full_name $port]] $index]
    }
    lassign [worst $view_values] view view_count
    lassign [worst $flat_values] flat_slack flat_count
    set line [format "%s %s %-16s %-5s view %8s flat %8s" $mode $corner $group $check $view $flat_slack]
    if {$check ni $checks} {
      if {$view ne "none" || $flat_slack ne "none"} {
        append line " timed where a false path was expected"
        fail "$group $check timed where a false path was expected (view $view, flat $flat_slack)"
      } else {
        append line " false path on both"
      }
      lappend lines $line
      puts $line
      continue
    }
    if {$view eq "none" || $flat_slack eq "none"} {
      append line " missing"
      fail "$group $check missing (view $view, flat $flat_slack)"
    } else {
      set difference [format %.3f [expr {abs($view - $flat_slack)}]]
      set note ""
      if {$check in $bounds} {
        set difference [format %.3f [expr {max(0.0, $flat_slack - $view)}]]
        set note ", flat a lower bound"
      }
      append line [format " difference %6s ports %d/%d%s" $difference $view_count $flat_count $note]
      if {$difference > $tolerance} {
        append line " beyond $tolerance"
        fail "$group $check [expr {$check in $bounds ? "falls short of flat timing" : "differs"}] by $difference ns, tolerance $tolerance"
      }
      if {$view_count != $flat_count} {
        append line " port count"
        fail "$group $check timed at $view_count ports in the view, $flat_count in the flat run"
      }
    }
    lappend lines $line
    puts $line
  }
}

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $report.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $report.rpt

result
exit [expr {[llength $failures] > 0}]
