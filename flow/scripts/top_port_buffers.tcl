# Port buffers that the flow's own port buffering leaves out

source $::env(TOP_FLOORPLAN_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The lock status also feeds the core reset, and one wire from the PLL's pin
# to the port and to the reset logic was over the pin's 50 fF limit. The port
# stays wired straight to the pin, and the reset logic gets a buffer by the
# keep-out's edge, level with the pin, so the PLL's own net stays short.
set lock_net [get_nets pll_lock]
set lock_loads [get_pins -of_objects $lock_net -filter "direction == input"]
set lock_term [lindex [[[[ord::get_db] findMaster $::floorplan(pll_master)] findMTerm LOCK] getMPins] 0]
set lock_x [expr {[lindex $::floorplan(keepout) 2] + 2.0}]
set lock_y [expr {[lindex $::floorplan(pll_origin) 1] + ([[$lock_term getBBox] yMin] + [[$lock_term getBBox] yMax]) / 2.0 / $dbu}]
unset_dont_touch $lock_net
set lock_buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins $lock_loads \
  -location [list $lock_x $lock_y] -buffer_name lock_buffer -net_name lock_status]
set_dont_touch $lock_net
set_dont_touch $lock_buffer
# Fixed there: once the placer drew it 60 um north, over the keep-out's corner,
# and the pin's net came out at 58.6 fF.
place_firm [$block findInst [get_full_name $lock_buffer]] [expr {round($lock_x * $dbu)}] [expr {round($lock_y * $dbu)}]

# Scan inputs are held by case analysis in the functional constraints, and the
# flow's port buffering skips such inputs. Timing repair would take these
# buffers out again, so they are kept.
foreach port [get_ports scan_in*] {
  set buffer [insert_buffer -net [get_nets -of_objects $port] -buffer_cell sky130_fd_sc_hd__buf_4 \
    -buffer_name scan_in_buffer -net_name scan_in_buffered]
  set_dont_touch $buffer
}
puts "top_port_buffers: [get_full_name $lock_buffer] on pll_lock, [llength [get_ports scan_in*]] scan input buffers"
