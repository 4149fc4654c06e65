# SRAM clock pins balanced to the top's registers
# The tree builder reached some SRAM clock pins up to 0.45 ns before the
# mean of the top's registers at ss, and that alone took the routed tree
# 13 ps over its 0.7 ns skew limit (run 14). Each such pin gets buf_1
# stages, of the family the tree is built from, one at a time beside it,
# until it stands within the tolerance of that mean.

source $::env(TOP_FLOORPLAN_TCL)
set block [ord::get_db_block]
set trim_tolerance 0.1
set trim_most 3

proc midway_arrival {pin scene} {
  set text [with_output_to_variable report {report_arrival -scene $scene -digits 6 $pin}]
  set text $report
  if {![regexp {\(clk_core \^\) r\s+([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "top_sram_clock_trim: no rising clock arrival at [get_full_name $pin] in $scene"
  }
  return [expr {($early + $late) / 2.0}]
}

# the slow scene: the one with the latest register mean
set register_pins [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"]
if {[llength $register_pins] == 0} {
  error "top_sram_clock_trim: no register clock pins"
}
set scene {}
foreach candidate [lmap item [sta::scenes] {$item name}] {
  set times [lmap pin $register_pins {midway_arrival $pin $candidate}]
  set candidate_mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  if {$scene eq "" || $candidate_mean > $mean} {
    set scene $candidate
    set mean $candidate_mean
  }
}
puts [format "top_sram_clock_trim: registers' mean %.3f ns in %s" $mean $scene]

set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::floorplan(sram_master)} {
    foreach name {clk0 clk1} {
      lappend sram_pins "[$inst getName]/$name"
    }
  }
}
if {[llength $sram_pins] != 16} {
  error "top_sram_clock_trim: [llength $sram_pins] SRAM clock pins, expected 16"
}

set added 0
foreach name $sram_pins {
  set pin [get_pins $name]
  set first [midway_arrival $pin $scene]
  set arrival $first
  set stages 0
  while {$mean - $arrival > $trim_tolerance && $stages < $trim_most} {
    set location [[$block findITerm $name] getAvgXY]
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -load_pins [list $name] -buffer_cell sky130_fd_sc_hd__buf_1 \
      -location [list [expr {[lindex $location 1] / double($dbu)}] [expr {[lindex $location 2] / double($dbu)}]] \
      -buffer_name sram_clock_trim -net_name sram_clock_trim
    estimate_parasitics -placement
    set arrival [midway_arrival $pin $scene]
    incr stages
    incr added
  }
  if {$stages > 0} {
    puts [format "top_sram_clock_trim: %s %.3f -> %.3f ns, %d stages" $name $first $arrival $stages]
  }
}
puts "top_sram_clock_trim: $added buffers"
