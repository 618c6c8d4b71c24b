# ============================================================================
# route.mk  trg_top settings from the clock tree to the final stage
# ============================================================================

# ============================================================================
# Clock tree
# ============================================================================

# clk enters at the south edge and reaches the eight tile pins, 16 SRAMs and
# about 4,200 top registers. The tree builder puts the tiles on a macro tree
# and, reading each tile's insertion delay from its Liberty view, delays the
# register tree to the tile pin plus the tile's own tree. The SRAMs leave the
# macro tree before the tree is built and join the register tree after, so
# that they are clocked with the registers that feed and read them.
export CTS_ARGS = -sink_clustering_enable \
                  -sink_clustering_size 16 \
                  -sink_clustering_max_diameter 40 \
                  -buf_list BUFx12_ASAP7_75t_L \
                  -root_buf BUFx12_ASAP7_75t_L \
                  -repair_clock_nets

export PRE_CTS_TCL  = $(TOP_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl

export MIN_CLK_ROUTING_LAYER = M4

# The stock repair after the tree runs on the SDC from before the tree; the
# hook repairs on the built tree instead.
export SKIP_CTS_REPAIR_TIMING = 1
export STAGE_SDC_FILE         = sdc/trg_top/flow.sdc

# Sign-off read hold at FF 15 ps worse than the flow's last repair, on probe
# inputs into tiles whose clock pins moved with the extracted wires (R17)
export HOLD_SLACK_MARGIN = 15

# ============================================================================
# Global route
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/pre_grt.tcl

# ============================================================================
# Final report
# ============================================================================

# The platform gives M8 and M9 no resistance, which stops the power grid
# analysis of the final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/layer_rc.tcl
