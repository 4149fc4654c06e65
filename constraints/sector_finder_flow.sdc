# sector_finder, constraints for the layout flow

# The flow closes both modes from one file: the functional constraints with
# scan_en left free, so that the scan paths are timed and get hold repair too.
source [file join [file dirname [info script]] sector_finder_func.sdc]
unset_case_analysis [get_ports scan_en]

# scan_en is static in either mode and comes from the top like the window.
set_input_delay {*}$outside -max 6.2 [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
