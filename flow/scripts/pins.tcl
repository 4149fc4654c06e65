# Partition pins, placed by the data flow

lassign [ord::get_die_area] die_x0 die_y0 die_x1 die_y1
lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1
set ::pin_layer met2
set ::track 0.46

proc bit_of {port} {
  regexp {\[(\d+)\]$} [get_full_name $port] -> bit
  return $bit
}

proc snap {x} {
  return [expr {round($x / $::track) * $::track}]
}

# Places the named ports west to east from x_start at a fixed pitch.
proc place_in_row {names y x_start pitch} {
  set x $x_start
  foreach name $names {
    place_pin -pin_name $name -layer $::pin_layer -location [list [snap $x] $y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

set middle [expr {($core_x0 + $core_x1) / 2.0}]
set half_width [expr {($core_x1 - $core_x0) / 2.0}]

# South edge: window, control and test pins
# Window bit 48l + w goes to column w, so that the eight layers of a window
# cell enter just below the history and fabric columns that read them.
set window_columns 48
set layers 8
set south_middle [list win_load win_first clk rst_n scan_en]
foreach pattern {scan_in* scan_out*} {
  foreach port [get_ports $pattern] {
    lappend south_middle [get_full_name $port]
  }
}
set pitch [expr {max(2, floor(($core_x1 - $core_x0) / ($window_columns + 2) / $layers / $::track)) * $::track}]
set gap [expr {[llength $south_middle] * $pitch + 2 * $pitch}]
set column_width [expr {($half_width - $gap / 2.0) / ($window_columns / 2)}]

foreach port [get_ports win_hits*] {
  set bit [bit_of $port]
  lappend column([expr {$bit % $window_columns}]) [list [expr {$bit / $window_columns}] [get_full_name $port]]
}
for {set w 0} {$w < $window_columns} {incr w} {
  set names {}
  foreach entry [lsort -integer -index 0 $column($w)] {
    lappend names [lindex $entry 1]
  }
  if {$w < $window_columns / 2} {
    set center [expr {$core_x0 + ($w + 0.5) * $column_width}]
  } else {
    set center [expr {$middle + $gap / 2.0 + ($w - $window_columns / 2 + 0.5) * $column_width}]
  }
  place_in_row $names $die_y0 [expr {$center - ($layers - 1) * $pitch / 2.0}] $pitch
}
place_in_row $south_middle $die_y0 [expr {$middle - ([llength $south_middle] - 1) * $pitch / 2.0}] $pitch

# North edge: mask row, control and candidate pins
# A mask bit of offset o meets window cells o to o + 31 over all seeds, so
# the bits go west to east by offset, each near the middle of its readers.
set north_middle [list mask_first]
foreach pattern {min_layers* cand_*} {
  foreach port [get_ports $pattern] {
    lappend north_middle [get_full_name $port]
  }
}
set road_width 16
set mask_order {}
foreach port [get_ports mask_row*] {
  set bit [bit_of $port]
  set offset [expr {$bit % $road_width}]
  lappend mask_order [list [expr {$offset * 1000 + $bit}] [get_full_name $port]]
}
set mask_names {}
foreach entry [lsort -integer -index 0 $mask_order] {
  lappend mask_names [lindex $entry 1]
}
set mask_half [expr {[llength $mask_names] / 2}]
set north_pitch [expr {max(2, floor(($core_x1 - $core_x0) / ([llength $mask_names] + [llength $north_middle] + 4) / $::track)) * $::track}]
set north_gap [expr {([llength $north_middle] + 1) * $north_pitch}]
set mask_pitch [expr {($half_width - $north_gap / 2.0) / $mask_half}]
place_in_row [lrange $mask_names 0 [expr {$mask_half - 1}]] $die_y1 [expr {$core_x0 + $mask_pitch / 2.0}] $mask_pitch
place_in_row [lrange $mask_names $mask_half end] $die_y1 [expr {$middle + $north_gap / 2.0 + $mask_pitch / 2.0}] $mask_pitch
place_in_row $north_middle $die_y1 [expr {$middle - ([llength $north_middle] - 1) * $north_pitch / 2.0}] $north_pitch
