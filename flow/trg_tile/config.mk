# ============================================================================
# config.mk  ORFS settings of the trg_tile block
# ============================================================================

export DESIGN_NAME = trg_tile
export PLATFORM    = asap7

include flow/common/settings.mk

# ============================================================================
# Synthesis
# ============================================================================

# VERILOG_FILES comes from the tile's make file, which also hashes them.
export SDC_FILE = sdc/trg_tile/flow.sdc

# ============================================================================
# Floorplan
# ============================================================================

# The outline is derived in the specification (tile outline): a core of
# 83.97 um square (1,555 sites by 311 rows, 7,051 um2) for about 4,090 um2
# of routed cells and taps at 58%, and a 0.54 um pin ring outside it.
export DIE_AREA  = 0    0    85.05 85.05
export CORE_AREA = 0.54 0.54 84.51 84.51

export FOOTPRINT_TCL      = flow/trg_tile/pins.tcl
export POST_FLOORPLAN_TCL = flow/common/scan_swap.tcl
export PDN_TCL            = flow/trg_tile/pdn.tcl

export MAX_ROUTING_LAYER = M6

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY         = 0.60

# Repair leaves room for the extracted wires, which sign-off reads 10 to
# 50% slower than the placement estimate on long nets (R17)
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20
export POST_DETAIL_PLACE_TCL = flow/common/connect_supplies.tcl

# The chains are stitched after global placement, ahead of repair and
# legalization. The footprint places every pin, so the flow skips its
# placement without pins and no cell has a location at that earlier hook.
export POST_GLOBAL_PLACE_TCL = flow/common/scan_stitch.tcl

# ============================================================================
# Clock tree
# ============================================================================

# clk enters at the middle of the north edge and reaches 5,360 flops. Of
# these, 4,300 sit behind the 140 configuration clock gates (32 flops on most
# words, 12 to 20 on the rest), and each word is spread over most of the
# tile, so every gated net needs a tree of its own. The other 1,060 flops
# run free on the root net. The tree builder puts the gates on a tree of
# their own and delays the register tree to match, which leaves the gated
# and free flops within a few picoseconds of each other.
export CTS_ARGS = -sink_clustering_enable \
                  -sink_clustering_size 16 \
                  -sink_clustering_max_diameter 30 \
                  -buf_list BUFx12_ASAP7_75t_L \
                  -root_buf BUFx12_ASAP7_75t_L \
                  -repair_clock_nets

export PRE_CTS_TCL  = flow/common/clock_wire.tcl

# Clock nets keep to M4 to M6, whose resistance is close to M5's.
export MIN_CLK_ROUTING_LAYER = M4

# The stock repair after the tree runs on the SDC from before the tree. The
# hook measures the port budgets on the built tree and repairs then.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = flow/common/post_cts.tcl
export STAGE_SDC_FILE         = sdc/trg_tile/flow.sdc

# Flat timing reads hold 4 to 6 ps worse inside the top than here. A margin
# of 12 ps put 3,157 buffers on the shift paths alone and took the routed
# tile to 60.8% (R18), so the ports carry their own allowance in the minimum
# budgets and the margin here is 8 ps.
export HOLD_SLACK_MARGIN = 8

# ============================================================================
# Global route
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL = flow/common/route_layers.tcl
