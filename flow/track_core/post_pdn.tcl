# After the grid: supply feed points, the clock mux and root buffer, port buffers, then the SRAM pin buffers
set scripts [file join [file dirname [file normalize [info script]]] .. scripts]
source [file join $scripts top_feeds.tcl]
source [file join $scripts top_clock_root.tcl]
source [file join $scripts top_port_buffers.tcl]
source [file join $scripts top_sram_buffers.tcl]
