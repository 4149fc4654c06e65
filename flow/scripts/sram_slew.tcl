# Slew at the mask SRAMs' input pins of the routed top, one mode at one corner

set mode $::env(SRAM_SLEW_MODE)
set corner $::env(SRAM_SLEW_CORNER)
set report $::env(SRAM_SLEW_REPORT)
set limit $::env(SRAM_SLEW_LIMIT)
file delete -force $report.txt

proc stop {message} {
  puts "sram_slew FAIL: $message"
  set handle [open $::report.txt w]
  puts $handle "$::mode $::corner FAIL $message"
  close $handle
  exit 1
}

if {![string is double -strict $limit] || $limit <= 0} {
  stop "limit '$limit' is not a slew in ns"
}

foreach file [concat $::env(SRAM_SLEW_LIBERTY) $::env(SRAM_SLEW_NETLIST) $::env(SRAM_SLEW_SDC) $::env(SRAM_SLEW_SPEF)] {
  if {![file isfile $file] || [file size $file] == 0} {
    stop "missing or empty input $file"
  }
}

# The last input-slew point of the SRAM's tables
set handle [open $::env(SRAM_SLEW_MACRO_LIBERTY)]
set text [read $handle]
close $handle
set points {}
foreach {match values} [regexp -all -inline {index_1\s*\(\s*"([^"]*)"\s*\)} $text] {
  lappend points {*}[split [string map {" " ""} $values] ,]
}
if {[llength $points] == 0} {
  stop "no table index in $::env(SRAM_SLEW_MACRO_LIBERTY)"
}
set table_end [tcl::mathfunc::max {*}$points]

foreach liberty $::env(SRAM_SLEW_LIBERTY) {
  if {[catch {read_liberty $liberty} message]} {
    stop "liberty $liberty: $message"
  }
}
if {[catch {read_verilog $::env(SRAM_SLEW_NETLIST)} message]} {
  stop "netlist: $message"
}
if {[catch {link_design track_core} message] || !$message} {
  stop "link failed: $message"
}
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SRAM_SLEW_SDC)} message]} {
  stop "SDC: $message"
}
set_propagated_clock [all_clocks]
if {[catch {read_spef $::env(SRAM_SLEW_SPEF)} message] || !$message} {
  stop "SPEF not read: $message"
}

# worst slew by pin group against the limit
set macros [get_cells -filter "ref_name == $::env(SRAM_SLEW_MACRO)" *]
if {[llength $macros] != $::env(SRAM_SLEW_MACROS)} {
  stop "[llength $macros] instances of $::env(SRAM_SLEW_MACRO), expected $::env(SRAM_SLEW_MACROS)"
}
set lines {}
set over {}
foreach group $::env(SRAM_SLEW_GROUPS) {
  set pins [get_pins -of_objects $macros -filter "name =~ $group*"]
  if {[llength $pins] == 0} {
    stop "no pins $group"
  }
  set worst 0.0
  set worst_pin ""
  set count_over 0
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      stop "no slew at [get_full_name $pin]"
    }
    if {$slew > $limit} {
      incr count_over
    }
    if {$slew >= $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  set verdict within
  if {$count_over > 0} {
    set verdict "OVER on $count_over pins"
    lappend over [format "%s %.3f ns at %s" $group $worst $worst_pin]
  }
  set past [expr {$worst - $table_end}]
  lappend lines [format "%s %s %-7s pins %3d worst %.3f ns at %s, limit %.3f ns, table end %.3f ns, past it by %.3f ns (%.1fx), %s" \
    $mode $corner $group [llength $pins] $worst $worst_pin $limit $table_end [expr {max(0.0, $past)}] [expr {$worst / $table_end}] $verdict]
}
set handle [open $report.txt w]
puts $handle [join $lines "\n"]
if {[llength $over] > 0} {
  puts $handle "$mode $corner FAIL over [format %.3f $limit] ns: [join $over {; }]"
} else {
  puts $handle "$mode $corner pass"
}
close $handle
puts [join $lines "\n"]
if {[llength $over] > 0} {
  puts "sram_slew FAIL: over [format %.3f $limit] ns: [join $over {; }]"
  exit 1
}
