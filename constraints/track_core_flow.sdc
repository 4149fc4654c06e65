# track_core, constraints for the layout flow

# The flow closes both modes from one file: the functional constraints with
# scan_en left free, so that the scan paths are timed and get hold repair too.
source [file join [file dirname [info script]] track_core_func.sdc]
unset_case_analysis [get_ports scan_en]

# scan_en is static in either mode. This budget only makes the flow buffer it.
set_input_delay {*}$outside -max 4.95 [get_ports scan_en]
set_input_delay {*}$outside -min -0.25 [get_ports scan_en]
