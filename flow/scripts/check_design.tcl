# Stage gate on the constraints, supplies and macros of a saved database

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach liberty $::env(CHECK_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)

set failures {}
set block [ord::get_db_block]

# Unconstrained endpoints, unclocked registers, loops
set setup_report $::env(CHECK_REPORT_DIR)/check_setup.rpt
check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks > $setup_report

# Ports wired straight to a macro's analog or static pins (CHECK_ANALOG_PORTS)
# carry no timing by design, so they are taken off the endpoint list; a
# heading left with no entries under it goes too.
set analog_ports {}
if {[info exists ::env(CHECK_ANALOG_PORTS)]} {
  set analog_ports $::env(CHECK_ANALOG_PORTS)
}
set report_file [open $setup_report]
set kept {}
foreach line [split [string trimright [read $report_file]] "\n"] {
  if {[string trim $line] in $analog_ports} {
    continue
  }
  lappend kept $line
}
close $report_file
set findings {}
for {set index 0} {$index < [llength $kept]} {incr index} {
  set line [lindex $kept $index]
  set next [lindex $kept [expr {$index + 1}]]
  if {[string match "Warning: There * unconstrained endpoint*" $line] && ![string match "  *" $next]} {
    continue
  }
  if {[string trim $line] ne ""} {
    lappend findings $line
  }
}
if {[llength $findings] > 0} {
  puts [join $findings "\n"]
  lappend failures "timing setup, see $setup_report"
}

# Supply pins of every cell
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$unconnected > 0} {
  lappend failures "$unconnected supply pins unconnected"
}

# Supply nets, their pins and their grid
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || ![$net isSpecial]} {
    lappend failures "supply net $net_name missing"
    continue
  }
  if {[llength [$net getBTerms]] == 0} {
    lappend failures "supply net $net_name has no pin"
  }
  set grid_args [list -net $net_name -error_file $::env(CHECK_REPORT_DIR)/grid_$net_name.rpt]
  # Cells reach the rails only once they are legalized, so before that the
  # grid is checked alone.
  if {$::env(CHECK_STAGE) in {floorplan global_place}} {
    lappend grid_args -floorplanning
  }
  if {[catch {check_power_grid {*}$grid_args} message]} {
    lappend failures "grid of $net_name: $message"
  }
}

# Macros: placed, fixed, inside the core and apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend failures "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] lies outside the core"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}

puts "check_design: [llength [$block getInsts]] instances, [llength $macros] macros, $unconnected unconnected supply pins"
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "check_design FAIL: $failure"
  }
  exit 1
}
puts "check_design: pass"
