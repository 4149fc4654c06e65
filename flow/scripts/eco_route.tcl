# Routes of the change's nets alone, every other wire held
#
# The router would move neighbours and clock trunks, whatever their wire type.
# In this scratch session each net outside the change becomes special, with
# its shapes as special wires, so that the router sees it only as an
# obstruction and routes the changed nets around it. Their routes are then
# spliced into the changed layout.

foreach lef $env(ECO_LEFS) {
  read_lef $lef
}
read_def $env(ECO_DEF)
set block [ord::get_db_block]

set changed [dict create]
set file [open $env(ECO_CHANGED)]
foreach name [split [string trim [read $file]] "\n"] {
  dict set changed $name 1
}
close $file

# held nets
set held 0
set boxes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[dict exists $changed [$net getName]]} {
    if {[$net getWire] ne "NULL"} {
      error "eco_route: changed net [$net getName] still has a wire"
    }
    continue
  }
  $net setSpecial
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr boxes
  }
  odb::dbWire_destroy $wire
  incr held
}
puts "eco_route: $held nets held as $boxes special shapes, [dict size $changed] to route"

# routing of the changed nets
set_routing_layers -signal $env(ECO_MIN_LAYER)-$env(ECO_MAX_LAYER)
global_route -verbose
set_thread_count $env(ECO_THREADS)
detailed_route -output_drc $env(ECO_DRC_REPORT) -verbose 1 {*}$env(ECO_ROUTE_OPTIONS)
set violations [detailed_route_num_drvs]
puts "eco_route: $violations violations after detailed routing"
if {$violations > 0} {
  error "eco_route: detailed routing left $violations violations"
}
# Only the changed nets' routes are taken from here, so the held shapes go
# before the DEF is written.
foreach net [$block getNets] {
  if {[$net isSpecial] && ![dict exists $changed [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
  }
}
write_def $env(ECO_ROUTED_DEF)
