# Clock network cells by master, and rise against fall arrival at the SRAM clock pins and capture registers, one corner

set corner $::env(CLOCK_CELLS_CORNER)
set report $::env(CLOCK_CELLS_REPORT)
file mkdir [file dirname $report]
file delete -force $report.txt $report.rpt
set started [clock seconds]
set failures {}
set lines {}

proc fail {message} {
  lappend ::failures $message
  puts "clock_cells FAIL: $message"
}

# Table rows for the summary, then pass or the findings
proc summary {} {
  set handle [open $::report.txt w]
  foreach line $::lines {
    puts $handle "$::corner $line"
  }
  if {[llength $::failures] > 0} {
    puts $handle "$::corner FAIL [join $::failures {; }]"
  } else {
    puts $handle "$::corner pass"
  }
  close $handle
}

# A session that cannot go on still leaves its line.
proc stop {message} {
  fail $message
  summary
  exit 1
}

# inputs
foreach name {CLOCK_CELLS_LIBERTY CLOCK_CELLS_NETLISTS CLOCK_CELLS_TOP CLOCK_CELLS_SDC CLOCK_CELLS_TOP_SPEF
  CLOCK_CELLS_PARTITION_SPEF CLOCK_CELLS_PARTITION_INSTANCES CLOCK_CELLS_CLOCK CLOCK_CELLS_SRAM_CELL
  CLOCK_CELLS_SRAM_PINS CLOCK_CELLS_CLOCK_MASTERS CLOCK_CELLS_DATA_MASTERS CLOCK_CELLS_MUX CLOCK_CELLS_PORTS
  CLOCK_CELLS_RISE_FALL_LIMIT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "no $name given"
  }
}
set partitions $::env(CLOCK_CELLS_PARTITION_INSTANCES)
foreach file [concat $::env(CLOCK_CELLS_LIBERTY) $::env(CLOCK_CELLS_NETLISTS) $::env(CLOCK_CELLS_SDC) \
  $::env(CLOCK_CELLS_TOP_SPEF) $::env(CLOCK_CELLS_PARTITION_SPEF)] {
  if {![file isfile $file] || [file size $file] == 0} {
    stop "missing or empty input $file"
  }
}

# libraries and netlists
foreach liberty $::env(CLOCK_CELLS_LIBERTY) {
  if {[catch {read_liberty $liberty} message]} {
    stop "liberty $liberty: $message"
  }
}
foreach netlist $::env(CLOCK_CELLS_NETLISTS) {
  if {[catch {read_verilog $netlist} message]} {
    stop "netlist $netlist: $message"
  }
}
if {[catch {link_design $::env(CLOCK_CELLS_TOP)} message] || !$message} {
  stop "link of $::env(CLOCK_CELLS_TOP) failed: $message"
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
read_parasitics $::env(CLOCK_CELLS_TOP_SPEF)
foreach instance $partitions {
  read_parasitics $::env(CLOCK_CELLS_PARTITION_SPEF) -path $instance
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
foreach sdc $::env(CLOCK_CELLS_SDC) {
  if {[catch {read_sdc $sdc} message]} {
    stop "SDC $sdc: $message"
  }
}
set_propagated_clock [all_clocks]
set clock [get_clocks -quiet $::env(CLOCK_CELLS_CLOCK)]
if {$clock eq "" || [llength [get_property $clock sources]] == 0} {
  stop "no clock $::env(CLOCK_CELLS_CLOCK) with a source in $::env(CLOCK_CELLS_SDC)"
}

# clock networks
# A network is its source's fanout through the enabled arcs of buffers,
# inverters, clock gates and the mux, up to the clock pins of registers and
# macros. Every clock with a source counts for the cells.
set tree [dict create]
set objects [dict create]
set sources [dict create]
foreach each [all_clocks] {
  foreach source [get_property $each sources] {
    dict set sources [get_full_name $source] [get_full_name $each]
    foreach pin [get_fanout -from $source -flat -trace_arcs enabled] {
      dict lappend tree [get_full_name $pin] [get_full_name $each]
      dict set objects [get_full_name $pin] $pin
    }
  }
}

# Every driver on the networks must carry parasitics, or its delays are the timer's guess.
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
  fail "[llength $bare] clock network drivers without full parasitics, such as [lrange $bare 0 2]"
}

# cells whose output drives a network, by level and master
proc level_of {name} {
  foreach instance $::partitions {
    if {[string match "$instance/*" $name]} {
      return $instance
    }
  }
  return top
}

proc class_of {master} {
  foreach {class variable} {clock CLOCK_CELLS_CLOCK_MASTERS data CLOCK_CELLS_DATA_MASTERS} {
    foreach pattern $::env($variable) {
      if {[string match $pattern $master]} {
        return $class
      }
    }
  }
  return other
}

set drivers [dict create]
set counts [dict create]
dict for {name pin} $objects {
  if {[$pin is_top_level_port] || [get_property $pin direction] ne "output" || [dict exists $sources $name]} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  dict set drivers $name $cell
  dict incr counts "[level_of $name] $master"
}
if {[dict size $drivers] == 0} {
  stop "no cell drives a clock network"
}

# Clock ports that the mode holds constant, walked by their nets down to the mux
set mux [get_cells -quiet $::env(CLOCK_CELLS_MUX)]
if {[llength $mux] != 1} {
  stop "no single clock mux $::env(CLOCK_CELLS_MUX)"
}
foreach name $::env(CLOCK_CELLS_PORTS) {
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    stop "no clock port $name"
  }
  set nets [get_nets -quiet $name]
  if {[llength $nets] != 1} {
    stop "no net of the clock port $name"
  }
  set reached_mux 0
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[get_full_name $cell] eq [get_full_name $mux]} {
        set reached_mux 1
        continue
      }
      if {[get_property $load is_register_clock]} {
        continue
      }
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set output_name [get_full_name $output]
        if {![dict exists $drivers $output_name]} {
          dict set drivers $output_name $cell
          dict incr counts "[level_of $output_name] [get_property $cell ref_name]"
        }
        lappend nets [get_nets -of_objects $output]
      }
    }
  }
  if {!$reached_mux} {
    fail "$name does not reach the clock mux [get_full_name $mux]"
  }
}

# Every network cell is a clock cell, a clock gate or the one mux.
set strays {}
dict for {name cell} $drivers {
  set master [get_property $cell ref_name]
  if {[class_of $master] ne "clock" && [get_full_name $cell] ne [get_full_name $mux]} {
    lappend strays "[get_full_name $cell] ($master)"
  }
}
set strays [lsort -unique $strays]
if {[llength $strays] > 0} {
  fail "[llength $strays] cells on clock networks are neither clock cells nor the clock mux, such as [lrange $strays 0 2]"
}

# The copies are one netlist, so each must give the same counts.
proc masters_of {level} {
  set result [dict create]
  dict for {key count} $::counts {
    if {[lindex $key 0] eq $level} {
      dict set result [lindex $key 1] $count
    }
  }
  return $result
}
set copy [lindex $partitions 0]
set copy_masters [masters_of $copy]
set differing {}
foreach instance [lrange $partitions 1 end] {
  set other [masters_of $instance]
  if {[lsort -stride 2 $other] ne [lsort -stride 2 $copy_masters]} {
    lappend differing $instance
  }
}
if {[llength $differing] > 0} {
  fail "clock network cells of [join $differing {, }] differ from those of $copy"
}
set totals [dict create]
foreach level [list top $copy] {
  foreach class {clock data other} {
    dict set totals $level $class 0
  }
  dict for {master count} [masters_of $level] {
    set class [class_of $master]
    dict set totals $level $class [expr {[dict get $totals $level $class] + $count}]
  }
}
foreach {level label} [list top top $copy partition] {
  lappend lines [format "cells %-9s clock %4d data %4d other %4d" $label \
    [dict get $totals $level clock] [dict get $totals $level data] [dict get $totals $level other]]
}

# rise against fall
# Arrivals are taken midway between early and late, as flat timing takes
# them, so the derates cancel. The figure at a pin is its high time less the
# source's, that is the fall arrival less the rise arrival for a pin that
# sees no inversion; positive means a longer high phase.
set root [lindex [get_property $clock sources] 0]
set period [get_property $clock period]

proc edges {pin} {
  set times {}
  foreach edge {rise fall} {
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    if {![string is double -strict $early] || ![string is double -strict $late]
        || abs($early) > 1e6 || abs($late) > 1e6} {
      return {}
    }
    lappend times [expr {($early + $late) / 2.0}]
  }
  return $times
}

proc high_time {pin} {
  set times [edges $pin]
  if {$times eq ""} {
    return {}
  }
  lassign $times rise fall
  set high [expr {fmod($fall - $rise, $::period)}]
  return [expr {$high < 0 ? $high + $::period : $high}]
}

set source_high [high_time $root]
if {$source_high eq ""} {
  stop "no arrival at the clock source [get_full_name $root]"
}
set distortion [dict create]
proc distortion {name} {
  if {![dict exists $::distortion $name]} {
    set high [high_time [dict get $::objects $name]]
    if {$high eq ""} {
      return {}
    }
    dict set ::distortion $name [expr {$high - $::source_high}]
  }
  return [dict get $::distortion $name]
}

# Loads of every network driver, for the walk back from a pin to the source
set driver_of [dict create]
foreach name [concat [dict keys $sources] [dict keys $drivers]] {
  if {![dict exists $objects $name]} {
    continue
  }
  foreach load [get_fanout -from [dict get $objects $name] -flat -pin_levels 1 -trace_arcs enabled] {
    if {[get_full_name $load] ne $name} {
      dict set driver_of [get_full_name $load] $name
    }
  }
}

# The input of a network cell that is on the network, and the sense of its arc
proc cell_input {name} {
  set cell [dict get $::drivers $name]
  set inputs {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[dict exists $::objects [get_full_name $pin]]} {
      lappend inputs $pin
    }
  }
  if {[llength $inputs] != 1} {
    stop "$name has [llength $inputs] inputs on a clock network"
  }
  set pin [lindex $inputs 0]
  set senses [lsort -unique [lmap edge [get_timing_edges -from $pin -to [dict get $::objects $name]] {
    get_property $edge sense}]]
  switch -- $senses {
    positive_unate {return [list [get_full_name $pin] 1]}
    negative_unate {return [list [get_full_name $pin] -1]}
  }
  stop "arc from [get_full_name $pin] to $name is {$senses}"
}

# Stages from the source to a pin: each cell's own part is its output's fall
# less rise delay, each wire's the same at its load. A stage's share in the
# pin's figure is its own part, turned over by every inversion behind it.
proc stages_to {name} {
  set stages {}
  set sign 1
  set pin $name
  while {![dict exists $::sources $pin]} {
    if {![dict exists $::driver_of $pin]} {
      stop "no driver on the clock network for $pin"
    }
    set driver [dict get $::driver_of $pin]
    set own [expr {[distortion $pin] - [distortion $driver]}]
    lappend stages [list $pin wire $own [expr {$sign * $own}]]
    if {[dict exists $::sources $driver]} {
      break
    }
    lassign [cell_input $driver] input sense
    set own [expr {[distortion $driver] - $sense * [distortion $input]}]
    set master [get_property [dict get $::drivers $driver] ref_name]
    lappend stages [list $driver $master $own [expr {$sign * $own}]]
    set sign [expr {$sign * $sense}]
    set pin $input
  }
  return [lreverse $stages]
}

# SRAM clock pins: the pattern must find every clock pin of every SRAM on the network.
set sram_pins [get_pins -quiet $::env(CLOCK_CELLS_SRAM_PINS)]
if {[llength $sram_pins] == 0} {
  stop "no pin matches $::env(CLOCK_CELLS_SRAM_PINS)"
}
set srams [get_cells -quiet -hierarchical -filter "ref_name == $::env(CLOCK_CELLS_SRAM_CELL)"]
if {[llength $srams] == 0} {
  stop "no instance of $::env(CLOCK_CELLS_SRAM_CELL)"
}
set expected {}
foreach pin [get_pins -of_objects $srams -filter "is_register_clock"] {
  lappend expected [get_full_name $pin]
}
set found [lsort -unique [lmap pin $sram_pins {get_full_name $pin}]]
set missed [lmap name $expected {if {$name in $found} continue; set name}]
set strays [lmap name $found {if {$name in $expected} continue; set name}]
if {[llength $strays] > 0} {
  stop "[llength $strays] pins of $::env(CLOCK_CELLS_SRAM_PINS) are no SRAM clock pins, such as [lrange $strays 0 2]"
}
if {[llength $missed] > 0} {
  stop "$::env(CLOCK_CELLS_SRAM_PINS) misses [llength $missed] SRAM clock pins, such as [lrange $missed 0 2]"
}

# Capture registers: those whose data pins the SRAM outputs reach
set outputs [get_pins -of_objects [get_cells -of_objects $sram_pins] -filter "direction == output"]
if {[llength $outputs] == 0} {
  stop "the SRAMs of $::env(CLOCK_CELLS_SRAM_PINS) have no outputs"
}
set captures {}
set other_ends {}
foreach end [get_fanout -from $outputs -endpoints_only -flat -trace_arcs enabled] {
  set clock_pins [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "is_register_clock"]
  if {[llength $clock_pins] == 0} {
    lappend other_ends [get_full_name $end]
  }
  foreach pin $clock_pins {
    lappend captures [get_full_name $pin]
  }
}
set captures [lsort -unique $captures]
if {[llength $captures] == 0} {
  stop "the SRAM outputs reach no register"
}
set rising {}
foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clock] {
  dict set rising [get_full_name $pin] 1
}
set falling [lmap name $captures {if {[dict exists $rising $name]} continue; set name}]
if {[llength $falling] > 0} {
  fail "[llength $falling] capture registers not on the rising edge of [get_full_name $clock], such as [lrange $falling 0 2]"
}

# Measured pins, each on this one clock alone
set groups [dict create "SRAM clock pins" $found "capture registers" $captures]
foreach name $captures {
  regsub {(\[\d+\])?(\$.*)?/[^/]+$} $name {} base
  dict lappend groups "  $base" $name
}
foreach name [dict keys $rising] {
  if {[dict exists $objects $name]} {
    dict lappend groups "[expr {[level_of $name] eq "top" ? "top" : "partition"} ] registers" $name
  }
}
foreach name [concat $found $captures] {
  if {![dict exists $objects $name]} {
    stop "$name is on no clock network"
  }
  set names [lsort -unique [dict get $tree $name]]
  if {$names ne [list [get_full_name $clock]]} {
    stop "$name is reached by {$names}, not by [get_full_name $clock] alone"
  }
  if {[distortion $name] eq ""} {
    stop "no rise and fall arrival at $name"
  }
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# count, worst by magnitude and where, mean, lowest, highest
proc statistics {names} {
  set values {}
  set worst [lindex $names 0]
  foreach name $names {
    set value [distortion $name]
    if {$value eq ""} {
      continue
    }
    lappend values $value
    if {abs($value) > abs([distortion $worst])} {
      set worst $name
    }
  }
  if {[llength $values] == 0} {
    return {}
  }
  return [list [llength $values] [distortion $worst] $worst [mean $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Each group's worst figure, either sign, is held to the specification's budget.
set budget $::env(CLOCK_CELLS_RISE_FALL_LIMIT)
if {![string is double -strict $budget] || $budget <= 0} {
  stop "rise-against-fall budget '$budget' is not a positive number"
}
foreach {group label} {"SRAM clock pins" sram "capture registers" capture} {
  set figures [statistics [dict get $groups $group]]
  if {$figures eq ""} {
    stop "no rise-against-fall figure for the $group"
  }
  lassign $figures count worst at average lowest highest
  lappend lines [format "rise-fall %-7s pins %4d worst %6.3f ns mean %6.3f from %6.3f to %6.3f, worst at %s, budget %.3f" \
    $label $count $worst $average $lowest $highest $at $budget]
  if {abs($worst) > $budget} {
    fail [format "rise against fall %.3f ns at %s, over the budget of %.3f ns" $worst $at $budget]
  }
}

# shares along the paths to the measured pins, by cell and by master
set measured [concat $found $captures]
proc accumulate {name key share} {
  upvar $name table
  if {![dict exists $table $key]} {
    dict set table $key {share 0.0 stages 0}
  }
  dict set table $key share [expr {[dict get $table $key share] + $share}]
  dict set table $key stages [expr {[dict get $table $key stages] + 1}]
}
set by_cell [dict create]
set by_master [dict create]
set paths [dict create]
foreach name $measured {
  set stages [stages_to $name]
  dict set paths $name $stages
  foreach stage $stages {
    lassign $stage pin master own share
    accumulate by_master $master $share
    if {$master ne "wire"} {
      accumulate by_cell $pin $share
    }
  }
}
set count [llength $measured]
set ranked [lsort -real -decreasing -index 1 [lmap {master entry} $by_master {
  list $master [expr {abs([dict get $entry share]) / $count}]}]]
set largest [lindex $ranked 0 0]
set by_class [dict create clock 0.0 data 0.0 other 0.0 wire 0.0]
dict for {master entry} $by_master {
  set class [expr {$master eq "wire" ? "wire" : [class_of $master]}]
  dict set by_class $class [expr {[dict get $by_class $class] + [dict get $entry share] / $count}]
}
lappend lines [format "shares    clock %6.3f data %6.3f other %6.3f wires %6.3f ns mean over the %d pins, largest %s %.3f" \
  [dict get $by_class clock] [dict get $by_class data] [dict get $by_class other] [dict get $by_class wire] $count \
  [string map {sky130_fd_sc_hd__ ""} $largest] [expr {[dict get $by_master $largest share] / $count}]]

# own part of every network cell, by master
set own_parts [dict create]
set unmeasured {}
dict for {name cell} $drivers {
  lassign [cell_input $name] input sense
  if {[distortion $name] eq "" || [distortion $input] eq ""} {
    lappend unmeasured $name
    continue
  }
  dict lappend own_parts "[level_of $name] [get_property $cell ref_name]" \
    [expr {[distortion $name] - $sense * [distortion $input]}]
}

# report
proc ns {value} {
  return [format %6.3f $value]
}
set handle [open $report.rpt w]
puts $handle "Clock network cells and rise against fall arrival, $corner, SDC $::env(CLOCK_CELLS_SDC)"
puts $handle "clock [get_full_name $clock] from [get_full_name $root], period $period ns, source high time [ns $source_high] ns"
puts $handle "Arrivals midway between early and late. The figure at a pin is its high time less the"
puts $handle "source's (fall less rise arrival where no inversion lies between). A cell's own part is"
puts $handle "its output's fall less rise delay; its share at a pin turns over at each later inversion."

puts $handle "\ncells driving a clock network, by master (own part in ns)"
puts $handle [format "  %-10s %-6s %-30s %6s %8s %8s %8s" level class master cells mean lowest highest]
foreach level [list top $copy] {
  foreach master [lsort [dict keys [masters_of $level]]] {
    set parts {}
    if {[dict exists $own_parts "$level $master"]} {
      set parts [dict get $own_parts "$level $master"]
    }
    set text [expr {[llength $parts] > 0
      ? "[ns [mean $parts]]   [ns [tcl::mathfunc::min {*}$parts]]   [ns [tcl::mathfunc::max {*}$parts]]" : ""}]
    puts $handle [format "  %-10s %-6s %-30s %6d   %s" $level [class_of $master] $master \
      [dict get [masters_of $level] $master] $text]
  }
  puts $handle [format "  %-10s total: clock %d, data %d, other %d" $level \
    [dict get $totals $level clock] [dict get $totals $level data] [dict get $totals $level other]]
}
if {[llength $partitions] > 1 && [llength $differing] == 0} {
  puts $handle "  [join [lrange $partitions 1 end] {, }] hold the same cells as $copy."
}
if {[llength $unmeasured] > 0} {
  puts $handle "  [llength $unmeasured] cells without a rise and fall arrival have no own part: [lrange $unmeasured 0 5]"
}

puts $handle "\nrise against fall (ns)"
puts $handle [format "  %-32s %6s %7s %7s %7s %7s  %s" group pins worst mean lowest highest "worst at"]
dict for {group names} $groups {
  set figures [statistics $names]
  if {$figures eq ""} {
    puts $handle [format "  %-32s none" $group]
    continue
  }
  lassign $figures number worst at average lowest highest
  puts $handle [format "  %-32s %6d  %s  %s  %s  %s  %s" $group $number [ns $worst] [ns $average] \
    [ns $lowest] [ns $highest] $at]
}
if {[llength $other_ends] > 0} {
  puts $handle "  The SRAM outputs also reach [llength $other_ends] pins of no register: [lrange $other_ends 0 5]"
}

puts $handle "\nshares by master on the paths to the [llength $found] SRAM clock pins and [llength $captures] capture registers"
puts $handle [format "  %-30s %16s %16s" master "stages per path" "mean share ns"]
foreach row $ranked {
  set master [lindex $row 0]
  puts $handle [format "  %-30s %16.2f %16s" $master [expr {[dict get $by_master $master stages] / double($count)}] \
    [ns [expr {[dict get $by_master $master share] / $count}]]]
}

puts $handle [format "  by class: clock %s, data %s, other %s, wires %s" [ns [dict get $by_class clock]] \
  [ns [dict get $by_class data]] [ns [dict get $by_class other]] [ns [dict get $by_class wire]]]

puts $handle "\ncells with the largest mean share over those pins (ns)"
set cells [lsort -real -decreasing -index 1 [lmap {name entry} $by_cell {
  list $name [expr {abs([dict get $entry share]) / $count}]}]]
foreach row [lrange $cells 0 14] {
  set name [lindex $row 0]
  set entry [dict get $by_cell $name]
  puts $handle [format "  %s on %4d paths  %-30s %s" [ns [expr {[dict get $entry share] / $count}]] \
    [dict get $entry stages] [get_property [dict get $drivers $name] ref_name] $name]
}

foreach group {"SRAM clock pins" "capture registers"} {
  set at [lindex [statistics [dict get $groups $group]] 2]
  puts $handle "\npath to the worst of the $group, $at (ns)"
  puts $handle [format "  %7s %7s %7s  %-30s %s" own share sum master pin]
  set sum 0.0
  foreach stage [dict get $paths $at] {
    lassign $stage pin master own share
    set sum [expr {$sum + $share}]
    puts $handle [format "  %s %s %s  %-30s %s" [ns $own] [ns $share] [ns $sum] $master $pin]
  }
}
puts $handle "\nsession time [expr {[clock seconds] - $started}] s"
close $handle

summary
exit [expr {[llength $failures] > 0}]
