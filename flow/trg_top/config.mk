# ============================================================================
# config.mk  ORFS settings of trg_top
# ============================================================================

export DESIGN_NAME     = trg_top
export DESIGN_NICKNAME = trg_top
export PLATFORM        = asap7

TOP_FLOW = flow/trg_top
RAM_DIR  = $(FLOW_HOME)/platforms/asap7

include flow/common/settings.mk

# ============================================================================
# Design
# ============================================================================

# VERILOG_FILES and the tile's views come from the top's make file, which
# also hashes them
export VERILOG_FILES       = $(TOP_VERILOG_FILES)
export SDC_FILE            = sdc/trg_top/flow.sdc

MACRO_LEFS                 = $(RAM_DIR)/lef/fakeram7_256x32.lef $(TOP_TILE_LEF)
RAM_LIB                    = $(RAM_DIR)/lib/NLDM/fakeram7_256x32.lib

export ADDITIONAL_LEFS     = $(MACRO_LEFS)
export ADDITIONAL_LIBS     = $(RAM_LIB) $(TOP_TILE_SLOW_LIB)

# Both corners carry the macros' views; the SRAM has a typical one only
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(RAM_LIB) $(TOP_TILE_SLOW_LIB)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(RAM_LIB) $(TOP_TILE_FAST_LIB)

# ============================================================================
# Floorplan
# ============================================================================

include $(TOP_GRID_MK)
export TOP_GRID_TCL

export FOOTPRINT_TCL       = $(TOP_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL  = flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export PDN_TCL             = $(TOP_FLOW)/power_grid.tcl

# The TAP sets up the test mode and stays off the chains
export SCAN_SWAP_SKIP      = u_tap.*

# Rows stop 2 um short of every macro, which leaves room for the grid's vias
# and pin escapes and keeps 8 um of rows in an SRAM pair's 12 um gap
export MACRO_ROWS_HALO_X   = 2.0
export MACRO_ROWS_HALO_Y   = 2.0
export MACRO_PLACE_HALO    = 2.0 2.0

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY          = 0.35
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL  = flow/common/connect_supplies.tcl

# Sign-off's extracted wires read slew up to 47% over the placement
# estimate on the long nets of the channels (R17), so repair leaves room
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# The top's own chains and the lockup latches of every tile channel are
# stitched after global placement. The tile's chain report, beside its
# views, bounds the top chains' length.
export POST_GLOBAL_PLACE_TCL  = $(TOP_FLOW)/scan_stitch.tcl
export TOP_TILE_CHAINS

# The settings of the clock tree, routing and final stages stand apart, so
# that a change there reruns only those stages.
include $(TOP_FLOW)/route.mk
