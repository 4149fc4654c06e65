# After the grid: supply feed points, then the clock mux and root buffer
set scripts [file join [file dirname [file normalize [info script]]] .. scripts]
source [file join $scripts top_feeds.tcl]
source [file join $scripts top_clock_root.tcl]
