# A tie cell that abuts some sky130 cells breaks rule npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
