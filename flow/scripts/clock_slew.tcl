# Slew at every pin of the clock trees against the SDC's clock-path limit, one mode at one corner

set level $::env(CLOCK_SLEW_LEVEL)
set mode $::env(CLOCK_SLEW_MODE)
set corner $::env(CLOCK_SLEW_CORNER)
set report $::env(CLOCK_SLEW_REPORT)
file mkdir [file dirname $report]
file delete -force $report.txt $report.rpt $report.sdc
set started [clock seconds]
set failures {}
set figures {}

proc fail {message} {
  lappend ::failures $message
  puts "clock_slew FAIL: $message"
}

proc figure {name value} {
  lappend ::figures $name $value
  puts "clock_slew $name $value"
}

# One line for the summary: figures, then pass or the findings
proc summary {} {
  set line [list $::level $::mode $::corner {*}$::figures]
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

# inputs
foreach name {CLOCK_SLEW_MARGIN CLOCK_SLEW_LIBERTY CLOCK_SLEW_NETLISTS CLOCK_SLEW_TOP CLOCK_SLEW_SDC CLOCK_SLEW_TOP_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "no $name given"
  }
}
set partitions {}
if {[info exists ::env(CLOCK_SLEW_PARTITION_INSTANCES)]} {
  set partitions $::env(CLOCK_SLEW_PARTITION_INSTANCES)
}
set inputs [concat $::env(CLOCK_SLEW_LIBERTY) $::env(CLOCK_SLEW_NETLISTS) $::env(CLOCK_SLEW_SDC) $::env(CLOCK_SLEW_TOP_SPEF)]
if {[llength $partitions] > 0} {
  if {![info exists ::env(CLOCK_SLEW_PARTITION_SPEF)] || $::env(CLOCK_SLEW_PARTITION_SPEF) eq ""} {
    stop "no CLOCK_SLEW_PARTITION_SPEF given for $partitions"
  }
  lappend inputs $::env(CLOCK_SLEW_PARTITION_SPEF)
}
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    stop "missing or empty input $file"
  }
}

# libraries and netlists
foreach liberty $::env(CLOCK_SLEW_LIBERTY) {
  if {[catch {read_liberty $liberty} message]} {
    stop "liberty $liberty: $message"
  }
}
foreach netlist $::env(CLOCK_SLEW_NETLISTS) {
  if {[catch {read_verilog $netlist} message]} {
    stop "netlist $netlist: $message"
  }
}
if {[catch {link_design $::env(CLOCK_SLEW_TOP)} message] || !$message} {
  stop "link of $::env(CLOCK_SLEW_TOP) failed: $message"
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
foreach instance $partitions {
  if {[get_cells -quiet $instance] eq ""} {
    stop "no partition instance $instance"
  }
}

# parasitics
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
read_parasitics $::env(CLOCK_SLEW_TOP_SPEF)
foreach instance $partitions {
  read_parasitics $::env(CLOCK_SLEW_PARTITION_SPEF) -path $instance
}
log_end
set handle [open $report.spef.log]
set spef_warnings [regexp -all -line {^Warning} [read $handle]]
close $handle
if {$spef_warnings > 0} {
  fail "$spef_warnings warnings while reading SPEF, see $report.spef.log"
}

# constraints
set ::clock_tree_built 1
foreach sdc $::env(CLOCK_SLEW_SDC) {
  if {[catch {read_sdc $sdc} message]} {
    stop "SDC $sdc: $message"
  }
}
set_propagated_clock [all_clocks]

# Every tree pin keeps CLOCK_SLEW_MARGIN (a share) below the SDC's limit, for
# what the sign-off's extraction and the routed repairs move.
# The limits are read back from the timer's own copy of the constraints, so a
# limit set in a sourced file or through a variable counts as well. A limit
# without -clock_path or -data_path holds both.
write_sdc -no_timestamp -digits 6 $report.sdc
set limits [dict create]
set handle [open $report.sdc]
foreach line [split [read $handle] "\n"] {
  if {![string match "set_max_transition*get_clocks*" $line]} {
    continue
  }
  if {![regexp {^set_max_transition (?:-(clock|data)_path )?(?:-(rise|fall) )?(\S+) \[get_clocks \{([^\}]+)\}\]$} \
          $line -> path edge value names] || ![string is double -strict $value]} {
    stop "clock slew limit in $report.sdc not understood: $line"
  }
  if {$path eq "data"} {
    continue
  }
  set edges [expr {$edge eq "" ? {rise fall} : $edge}]
  foreach name $names {
    foreach edge $edges {
      dict set limits $name $edge [expr {$value * (1.0 - $::env(CLOCK_SLEW_MARGIN))}]
    }
  }
}
close $handle

# clock trees
# A clock's tree is its source's fanout through the enabled arcs of buffers,
# inverters, gates and muxes, up to the clock pins of registers and macros.
set clocks {}
set tree [dict create]
set objects [dict create]
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] == 0} {
    continue
  }
  lappend clocks $name
  set missing [lmap edge {rise fall} {if {[dict exists $limits $name $edge]} continue; set edge}]
  if {[llength $missing] > 0} {
    fail "no set_max_transition -clock_path for $name ([join $missing {, }]) in $::env(CLOCK_SLEW_SDC)"
  }
  set sinks 0
  foreach pin [get_fanout -from $sources -flat -trace_arcs enabled] {
    dict lappend tree [get_full_name $pin] $name
    dict set objects [get_full_name $pin] $pin
    if {![$pin is_top_level_port] && [get_property $pin direction] eq "input"} {
      incr sinks
    }
  }
  if {$sinks == 0} {
    fail "clock $name reaches no cell"
  }
}
if {[llength $clocks] == 0} {
  stop "no clock with a source in $::env(CLOCK_SLEW_SDC)"
}

# Every net of the trees must carry parasitics, or its slew is the timer's guess.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  stop "report_parasitic_annotation not understood: [string range $text 0 200]"
}
set listed 0
set bare {}
foreach line [split $text "\n"] {
  if {[regexp {^ (\S+)$} $line -> name]} {
    incr listed
    if {[dict exists $tree $name]} {
      lappend bare $name
    }
  }
}
if {$listed != $unannotated + $partial} {
  stop "report_parasitic_annotation listed $listed drivers, counted [expr {$unannotated + $partial}]"
}
if {[llength $bare] > 0} {
  fail "[llength $bare] clock tree drivers without full parasitics, such as [lrange $bare 0 2]"
}

# kind of a tree pin
proc kind {pin} {
  if {[$pin is_top_level_port]} {
    return "port"
  }
  set cell [get_cells -of_objects $pin]
  set input [expr {[get_property $pin direction] eq "input"}]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    return [expr {$input ? "macro clock pin" : "macro output"}]
  }
  if {[get_property $cell is_clock_gate]} {
    return "gate"
  }
  if {[get_property $pin is_register_clock]} {
    return "register clock pin"
  }
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    return [expr {$input ? "tree cell input" : "tree cell output"}]
  }
  if {[string match "*mux*" [get_property $cell ref_name]]} {
    return "mux"
  }
  return [expr {$input ? "other input" : "other output"}]
}

# slew at each pin and edge against the tightest limit of its clocks
set kinds {port "macro output" "tree cell input" "tree cell output" gate mux "register clock pin" \
  "macro clock pin" "other input" "other output"}
set counts [dict create]
foreach name $kinds {
  dict set counts $name 0
}
set rows {}
set measured {}
dict for {name pin_clocks} $tree {
  set pin [dict get $objects $name]
  set kind [kind $pin]
  dict incr counts $kind
  foreach edge {rise fall} {
    set slew [get_property $pin slew_max_$edge]
    if {![string is double -strict $slew]} {
      stop "no $edge slew at $name"
    }
    set limit {}
    foreach clock [lsort -unique $pin_clocks] {
      if {[dict exists $limits $clock $edge]} {
        lappend limit [dict get $limits $clock $edge]
      }
    }
    if {[llength $limit] > 0} {
      lappend rows [list $name $kind $slew $edge [tcl::mathfunc::min {*}$limit]]
      dict set measured $name 1
    }
  }
}
if {[llength $rows] == 0} {
  stop "no clock tree pin with a limit"
}
foreach name {"other input" "other output"} {
  if {[dict get $counts $name] > 0} {
    puts "clock_slew note: [dict get $counts $name] pins of the $name kind, measured like the tree"
  }
}

# figures
proc worst_of {rows} {
  return [lindex [lsort -real -decreasing -index 2 $rows] 0]
}
proc margin {row} {
  return [expr {[lindex $row 4] - [lindex $row 2]}]
}
set by_margin [lsort -real -index 5 [lmap row $rows {list {*}$row [margin $row]}]]
set over {}
foreach row $by_margin {
  if {[lindex $row 5] < 0} {
    lappend over [lrange $row 0 4]
  }
}
set over_pins [llength [lsort -unique [lmap row $over {lindex $row 0}]]]
set highest [worst_of $rows]
figure pins [dict size $measured]
figure worst_ns [format %.3f [lindex $highest 2]]
figure limit_ns [format %.3f [lindex $highest 4]]
figure margin_ns [format %.3f [lindex $by_margin 0 5]]
figure over $over_pins
if {$over_pins > 0} {
  lassign [lindex $over 0] name kind slew edge limit
  fail [format "%d clock tree pins over the limit, worst %.3f ns %s at %s, limit %.3f" $over_pins $slew $edge $name $limit]
}

# groups: top and partitions, memory clock pins, the pins behind each partition clock pin
set groups [dict create]
set by_name [dict create]
foreach row $rows {
  dict lappend by_name [lindex $row 0] $row
  set group top
  foreach instance $partitions {
    if {[string match "$instance/*" [lindex $row 0]]} {
      set group partition
    }
  }
  dict lappend groups $group $row
  set pin [dict get $objects [lindex $row 0]]
  if {![$pin is_top_level_port] && [get_property [$pin instance] is_memory]} {
    dict lappend groups memory $row
  }
}
# A hierarchical pin has no slew in the timer, so a partition clock pin's slew
# is taken at the cells that it drives inside the partition.
foreach instance $partitions {
  foreach pin [get_pins $instance/*] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    foreach load [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $pin]]] {
      set name [get_full_name $load]
      if {![get_property $load is_hierarchical] && [dict exists $by_name $name]} {
        foreach row [dict get $by_name $name] {
          dict lappend groups "partition clock pin" [list [get_full_name $pin] {*}[lrange $row 1 end]]
        }
      }
    }
  }
}
if {[llength $partitions] > 0} {
  foreach {group label} {top top_ns partition partition_ns memory memory_clock_ns "partition clock pin" partition_pin_ns} {
    if {![dict exists $groups $group]} {
      fail "no clock tree pins in the $group group"
      continue
    }
    figure $label [format %.3f [lindex [worst_of [dict get $groups $group]] 2]]
  }
}

# report
proc row_line {row} {
  lassign $row name kind slew edge limit
  return [format "  %7.3f %-4s %7.3f  %-18s %s" $slew $edge $limit $kind $name]
}
proc group_line {label rows} {
  set worst [worst_of $rows]
  set pins [llength [lsort -unique [lmap row $rows {lindex $row 0}]]]
  return [format "  %-20s %6d, worst %.3f ns %s at %s" $label $pins [lindex $worst 2] [lindex $worst 3] [lindex $worst 0]]
}
set handle [open $report.rpt w]
puts $handle "Clock tree slew, $level $mode $corner, SDC $::env(CLOCK_SLEW_SDC)"
puts $handle "\nclock-path limits less a margin of [expr {round($::env(CLOCK_SLEW_MARGIN) * 100)}]% (ns):"
foreach clock $clocks {
  set text {}
  foreach edge {rise fall} {
    if {[dict exists $limits $clock $edge]} {
      lappend text [format "%s %.3f" $edge [dict get $limits $clock $edge]]
    } else {
      lappend text "$edge none"
    }
  }
  puts $handle "  $clock: [join $text {, }]"
}
puts $handle "\npins by kind:"
foreach name $kinds {
  set items [lsearch -all -inline -index 1 -exact $rows $name]
  if {[llength $items] > 0} {
    puts $handle [group_line $name $items]
  } else {
    puts $handle [format "  %-20s %6d" $name [dict get $counts $name]]
  }
}
if {[llength $partitions] > 0} {
  puts $handle "\npins by place:"
  foreach {group label} {top "top" partition "partitions" memory "SRAM clock pins" "partition clock pin" "partition clock pins"} {
    if {[dict exists $groups $group]} {
      puts $handle [group_line $label [dict get $groups $group]]
    }
  }
}
puts $handle "\nworst 20 pins (slew, edge, limit in ns):"
foreach row [lrange [lsort -real -decreasing -index 2 $rows] 0 19] {
  puts $handle [row_line $row]
}
puts $handle "\n$over_pins pins over the limit (slew, edge, limit in ns):"
foreach row $over {
  puts $handle [row_line $row]
}
puts $handle "\nsession time [expr {[clock seconds] - $started}] s"
close $handle

summary
exit [expr {[llength $failures] > 0}]
