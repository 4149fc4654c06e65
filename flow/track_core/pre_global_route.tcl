# Global routing capacity by layer

# met1 holds the cells' pins and rails, so it keeps the most in reserve, 12%:
# at 20%, the tree that the partitions' shorter own tree asks of the top left
# one horizontal edge of the mask band one track over after the repairs at
# global route (run 23), with met1 16% used over the die, and at 15% release
# 1.5's layout left one edge above partition 2's west end one track over (17
# of 16) after power recovery at global route. The
# SRAM column channels carry the upper row's mask bits and the port 0 read
# data north and south on met2 and met4, which keep nothing back: with the
# scan chains two met2 edges there ran 2 tracks over a 5% reserve while
# both still had free tracks. met3 reaches no cell pin, only the SRAMs' side
# pins, so it keeps nothing back either: with the SRAM pin buffers 10% left one
# track over at a channel's north mouth, and with release 1.4's netlist 5% left
# two edges of the mask band above partition 2, where the mask rows run east
# and west, one track over.
set_global_routing_layer_adjustment met1 0.12
set_global_routing_layer_adjustment met2 0.0
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0
set_global_routing_layer_adjustment met5 0.0

set scripts [file join [file dirname [file normalize [info script]]] .. scripts]
source [file join $scripts tie_padding.tcl]
