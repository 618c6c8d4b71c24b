# ============================================================================
# grt_parasitics.tcl  Global-route parasitics and congestion map of a block
# ============================================================================

# Global-route parasitics live only in the session that routed, so the block
# is routed again here and its parasitics written for the mode sessions. The
# kit has one set of layer values, which serves both corners.
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)

source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
source flow/common/route_layers.tcl
global_route -congestion_iterations 30 -verbose

estimate_parasitics -global_routing -spef_file $::env(REPORT_SPEF)

# The congestion map is filled only inside the GUI's own event loop.
gui::show {
    gui::dump_heatmap Routing $::env(REPORT_CONGESTION)
    exit
} false
