# The change's gates on the spares of the routed base, its changed nets
# without wires
read_db $env(ECO_DB)
source [file join [file dirname [info script]] eco_spares.tcl]
source $env(ECO_CHANGE)
eco_finish $env(ECO_GATES) $env(ECO_USED) $env(ECO_CHANGED)
write_def $env(ECO_OUTPUT)
