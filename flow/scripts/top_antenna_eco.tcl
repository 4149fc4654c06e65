# Antenna diodes on the routed database, beside each pin that the antenna check finds over its ratio

# The router's own antenna check reads a partition pin's gate area as seen
# from met4 only, so it passes nets that reach the pin on met2 and met3 with
# long wires. The check of the routed DEF counts them, and this round gives
# each such pin a diode and routes the net again.
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
foreach liberty $::env(ECO_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# pins over their ratio: {net instance pin}
set handle [open $::env(ECO_REPORT)]
set report [read $handle]
close $handle
set pins {}
foreach section [lrange [split [string map [list "\nNet: " "\x01"] "\n$report"] "\x01"] 1 end] {
  set net [string trim [lindex [split $section "\n"] 0]]
  foreach part [lrange [split [string map [list "\n  Pin: " "\x02"] $section] "\x02"] 1 end] {
    if {[string first "VIOLATED" $part] < 0} {
      continue
    }
    set name [lindex [string trim [lindex [split $part "\n"] 0]] 0]
    set slash [string last "/" $name]
    # Each diode raises the allowed ratio by about DIODE_STEP, so a pin far
    # over its ratio gets several at once.
    set excess 0.0
    foreach {all ratio allowed} [regexp -all -inline {ratio:\s+([\d.]+)\s+Required ratio:\s+([\d.]+) \([^)]*\) \(VIOLATED\)} $part] {
      set excess [expr {max($excess, $ratio - $allowed)}]
    }
    set count [expr {min($::env(ECO_DIODE_MOST), 1 + int($excess / $::env(ECO_DIODE_STEP)))}]
    lappend pins [list $net [string range $name 0 [expr {$slash - 1}]] [string range $name [expr {$slash + 1}] end] $count]
  }
}
if {[regexp {Found (\d+) net violations} $report -> count] && $count > 0 && [llength $pins] == 0} {
  error "top_antenna_eco: $count nets over their ratio, but no pin read from $::env(ECO_REPORT)"
}
puts "top_antenna_eco: [llength $pins] pins over their ratio"
if {[llength $pins] == 0} {
  exit
}

remove_fillers
global_route -start_incremental

# Each diode stands just outside the instance, across the edge that holds the pin.
set diode_master [[ord::get_db] findMaster $::env(ECO_DIODE_CELL)]
set added {}
set index 0
while {[$block findInst antenna_eco_$index] ne "NULL"} {
  incr index
}
foreach entry $pins {
  lassign $entry net_name inst_name pin_name count
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "top_antenna_eco: no instance $inst_name or net $net_name"
  }
  set pin_box [[$inst findITerm $pin_name] getBBox]
  set inst_box [$inst getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {[$pin_box yMin] - [$inst_box yMin] < [$inst_box yMax] - [$pin_box yMax]} {
    set y [expr {[$inst_box yMin] - round(4.0 * $dbu)}]
  } else {
    set y [expr {[$inst_box yMax] + round(1.0 * $dbu)}]
  }
  for {set copy 0} {$copy < $count} {incr copy} {
    set diode [odb::dbInst_create $block $diode_master antenna_eco_$index]
    incr index
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect $net
    lappend added $diode
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "top_antenna_eco: [llength $added] diodes"
global_connect

# Only the diodes move in legalization.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter 64 -verbose 1
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_antennas
write_db $::env(ECO_DB)
