# Global routing capacity by layer

# The upright layers get less held back, because the window pins and the
# history's outputs run north on them and the fabric has little room left
# there; the supply straps on met4 are blockages already. met3 keeps 15%: with
# release 1.5's gated seed pipeline 20% left one edge of the fabric one track
# over, an edge that still had free tracks.
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.1
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.1

source [file join [file dirname [info script]] tie_padding.tcl]
