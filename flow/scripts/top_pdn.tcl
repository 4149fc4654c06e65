# Power grid of track_core: core grid on met1, met4 and met5, macros joined from met5, PLL supply on its own

source $::env(TOP_FLOORPLAN_TCL)
set block [ord::get_db_block]

# supply nets
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|VDD|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|VSS|vssd1)$} -ground
set pll {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::floorplan(pll_master)} {
    lappend pll "^[string map {. \\.} [$inst getName]]\$"
  }
}
if {[llength $pll] != 1} {
  error "top_pdn: [llength $pll] instances of $::floorplan(pll_master)"
}
add_global_connection -net vdda_pll -inst_pattern [lindex $pll 0] -pin_pattern {^VDDA$} -power
add_global_connection -net vssa_pll -inst_pattern [lindex $pll 0] -pin_pattern {^VSSA$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57 -extend_to_boundary
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# The keep-out's routing blockages on met4 and met5 keep the core straps off the PLL and its halo.
# Partitions bring their own met4 straps and SRAMs a met3 and met4 ring: the core's met5 straps cross both.
define_pdn_grid -name partitions -macro -cells $::floorplan(partition_master) -voltage_domains CORE \
  -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid partitions -layers {met4 met5}
define_pdn_grid -name srams -macro -cells $::floorplan(sram_master) -voltage_domains CORE \
  -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid srams -layers {met4 met5}
