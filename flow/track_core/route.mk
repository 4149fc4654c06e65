# Global and detailed routing on met1 to met5

export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/track_core/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/track_core/post_global_route.tcl
export SKIP_ANTENNA_REPAIR = 1

# The overflow left at the mouths of the SRAM column channels clears only
# after more rounds than the flow's 30.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 200 -congestion_report_iter_step 20 -verbose

# Final layout: the partition's own GDS, whose pin shapes its flow has copied
# to the drawing datatype, and the kit's SRAM. The PLL is a black box here.
export ADDITIONAL_GDS = $(PARTITION_GDS) \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds
export GDS_ALLOW_EMPTY = clock_pll
