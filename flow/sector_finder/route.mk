# Global and detailed routing on met1 to met4

export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/post_global_route.tcl
# The hook repairs antennas with a margin in place of the flow's own repair
# after global routing; detailed routing still repairs what is left.
export SKIP_ANTENNA_REPAIR = 1
