# ============================================================================
# Makefile  trg_top from synthesis to GDS
# ============================================================================

# Run from the repository's root: make -f flow/trg_top/Makefile top-place

TOP_FLOW          := flow/trg_top
TOP_BUILD         := build/trg_top
TOP_STAMPS        := $(TOP_BUILD)/stamps
TOP_WORK          := $(TOP_BUILD)/orfs
TOP_RESULTS       := $(TOP_WORK)/results/asap7/trg_top/base

include flow/common/orfs.mk
include flow/common/route_threads.mk

TOP_PLATFORM      := $(FLOW_HOME)/platforms/asap7
TOP_OPENROAD      := openroad -no_splash -threads 4

# ============================================================================
# Inputs
# ============================================================================

TOP_TILE_DIR      ?= build/trg_tile/abstract
TOP_TILE_LEF      ?= $(TOP_TILE_DIR)/trg_tile.lef
TOP_TILE_SLOW_LIB ?= $(TOP_TILE_DIR)/trg_tile_slow.lib
TOP_TILE_FAST_LIB ?= $(TOP_TILE_DIR)/trg_tile_fast.lib
TOP_TILE_CHAINS   ?= $(TOP_TILE_DIR)/scan_chains.txt

TOP_RTL           ?= trg_pkg clock_gate sync_2ff reset_sync lut_sram lut_bank \
                     cond_tree trg_seq trg_cfg mbist_ctrl tap_ctrl trg_top
TOP_VERILOG_FILES ?= $(foreach name,$(TOP_RTL),rtl/$(name).sv)

TOP_MODES         := func scan_shift scan_capture mbist
TOP_GRID_TCL      := $(TOP_BUILD)/grid.tcl
TOP_GRID_MK       := $(TOP_BUILD)/grid.mk

# Synthesis and placement follow the tile's outline and pins. Its timing
# views count from the clock tree on, which is built to the tile's insertion
# delay, so that placement can start from the tile's early views.
TOP_SYNTH_INPUTS  := $(TOP_VERILOG_FILES) sdc/trg_top/flow.sdc sdc/trg_top/clocks_ports.sdc \
                     $(TOP_FLOW)/config.mk $(TOP_TILE_LEF) \
                     flow/common/settings.mk flow/common/orfs.mk
TOP_GRID_INPUTS   := $(TOP_FLOW)/grid.py $(TOP_TILE_LEF)

# The floorplan's setup repair and the buffering inside timing-driven global
# placement read the tile's Liberty views, which the floorplan database does
# not hold. Both stages hash the views, so that new views rebuild them.
TOP_PLAN_INPUTS   := $(TOP_FLOW)/config.mk $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/macros.tcl \
                     $(TOP_FLOW)/power_grid.tcl flow/common/scan_swap.tcl \
                     $(TOP_TILE_SLOW_LIB) $(TOP_TILE_FAST_LIB)
TOP_IR_INPUTS     := $(TOP_FLOW)/bumps.py $(TOP_FLOW)/ir_drop.tcl \
                     sdc/trg_top/func.sdc sdc/trg_top/clocks_ports.sdc
TOP_PLACE_INPUTS  := $(TOP_FLOW)/config.mk flow/common/connect_supplies.tcl \
                     $(TOP_FLOW)/scan_stitch.tcl $(TOP_TILE_CHAINS) \
                     $(TOP_TILE_SLOW_LIB) $(TOP_TILE_FAST_LIB)
TOP_CTS_INPUTS    := $(TOP_TILE_SLOW_LIB) $(TOP_TILE_FAST_LIB) \
                     $(TOP_FLOW)/route.mk $(TOP_FLOW)/pre_cts.tcl $(TOP_FLOW)/post_cts.tcl $(TOP_FLOW)/clock_sinks.tcl \
                     flow/common/clock_wire.tcl flow/common/post_cts.tcl \
                     sdc/trg_top/flow.sdc sdc/trg_top/clocks_ports.sdc
TOP_GRT_INPUTS    := $(TOP_FLOW)/pre_grt.tcl $(TOP_FLOW)/clock_sinks.tcl flow/common/route_layers.tcl
TOP_TILE_GDS      ?= build/trg_tile/orfs/results/asap7/trg_tile/base/6_final.gds
# The clock trim of the routed top times it flat with the tile's routed
# netlist and extraction
TOP_TILE_NETLIST  ?= build/trg_tile/orfs/results/asap7/trg_tile/base/6_final.v
TOP_TILE_SPEF     ?= build/trg_tile/orfs/results/asap7/trg_tile/base/6_final.spef
TOP_FINAL_INPUTS  := $(TOP_FLOW)/layer_rc.tcl $(TOP_TILE_GDS)

# ============================================================================
# ORFS
# ============================================================================

TOP_ORFS = $(ORFS) \
  DESIGN_CONFIG=$(TOP_FLOW)/config.mk \
  WORK_HOME=$(TOP_WORK) \
  TOP_VERILOG_FILES="$(TOP_VERILOG_FILES)" \
  TOP_TILE_LEF=$(TOP_TILE_LEF) \
  TOP_TILE_SLOW_LIB=$(TOP_TILE_SLOW_LIB) \
  TOP_TILE_FAST_LIB=$(TOP_TILE_FAST_LIB) \
  TOP_TILE_CHAINS=$(TOP_TILE_CHAINS) \
  TOP_GRID_TCL=$(TOP_GRID_TCL) \
  TOP_GRID_MK=$(TOP_GRID_MK)

# The clock tree and global route run on eight threads, beside the tile's
# sign-off run in make signoff. Detailed routing and the ECO, whose results
# depend on the thread count, run alone on ROUTE_THREADS (route_threads.mk).
TOP_ORFS_WIDE  = $(TOP_ORFS) NUM_CORES=8
TOP_ORFS_ROUTE = $(TOP_ORFS) NUM_CORES=$(ROUTE_THREADS)

# A stage reruns when the content of its inputs changes, not their dates
define top_hash
	@mkdir -p $(TOP_STAMPS)
	@{ sha256sum $(1);$(if $(2), echo "$(2)";) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: top-synth top-grid top-floorplan top-ir top-ir-placed top-place top-report top-picture top-picture-routed
.PHONY: top-cts top-grt top-grt-report top-route top-final top-eco
.PHONY: top-clean FORCE

top-place:     $(TOP_STAMPS)/place.done
top-synth:     $(TOP_STAMPS)/synth.done
top-cts:       $(TOP_STAMPS)/cts.done
top-grt:       $(TOP_STAMPS)/grt.done
top-route:     $(TOP_STAMPS)/route.done
top-final:     $(TOP_STAMPS)/eco.done
top-eco:       $(TOP_STAMPS)/eco.done
top-grid:      $(TOP_GRID_TCL)
top-floorplan: $(TOP_STAMPS)/floorplan.done
top-ir:        $(TOP_BUILD)/ir_floorplan.rpt
top-ir-placed: $(TOP_BUILD)/ir_placed.rpt
top-report:    $(foreach mode,$(TOP_MODES),$(TOP_BUILD)/reports/placed_$(mode).txt)
top-picture:   $(TOP_BUILD)/placed.png
top-picture-routed: $(TOP_BUILD)/routed.png

FORCE:

$(TOP_STAMPS)/synth.hash: FORCE
	$(call top_hash,$(TOP_SYNTH_INPUTS))

$(TOP_STAMPS)/grid.hash: FORCE
	$(call top_hash,$(TOP_GRID_INPUTS))

$(TOP_STAMPS)/plan.hash: FORCE
	$(call top_hash,$(TOP_PLAN_INPUTS))

$(TOP_STAMPS)/ir.hash: FORCE
	$(call top_hash,$(TOP_IR_INPUTS))

$(TOP_STAMPS)/place.hash: FORCE
	$(call top_hash,$(TOP_PLACE_INPUTS))

$(TOP_STAMPS)/cts.hash: FORCE
	$(call top_hash,$(TOP_CTS_INPUTS))

$(TOP_STAMPS)/grt.hash: FORCE
	$(call top_hash,$(TOP_GRT_INPUTS))

$(TOP_STAMPS)/route.hash: FORCE
	$(call top_hash,flow/common/route_threads.mk,route threads $(ROUTE_THREADS))

$(TOP_STAMPS)/final.hash: FORCE
	$(call top_hash,$(TOP_FINAL_INPUTS))

$(TOP_STAMPS)/eco.hash: $(TOP_STAMPS)/final.done FORCE
	$(call top_hash,$(TOP_STAMPS)/final.hash $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/eco_extract.tcl \
	  $(TOP_FLOW)/skew_trim.tcl $(TOP_TILE_NETLIST) $(TOP_TILE_SPEF) \
	  $(TOP_RESULTS)/5_route.odb sdc/trg_top/flow.sdc sdc/trg_top/func.sdc sdc/trg_top/clocks_ports.sdc \
	  flow/common/route_layers.tcl)

# ============================================================================
# Synthesis
# ============================================================================

$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.hash | $(TOP_GRID_MK)
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth
	touch $@

# ============================================================================
# Floorplan
# ============================================================================

$(TOP_GRID_TCL) $(TOP_GRID_MK) &: $(TOP_STAMPS)/grid.hash
	python3 $(TOP_FLOW)/grid.py \
	  --tile-lef $(TOP_TILE_LEF) \
	  --site-lef $(TOP_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	  --tcl $(TOP_GRID_TCL) \
	  --make $(TOP_GRID_MK)

$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/synth.done $(TOP_STAMPS)/plan.hash $(TOP_GRID_TCL)
	$(TOP_ORFS) clean_floorplan
	$(TOP_ORFS) floorplan
	touch $@

# ============================================================================
# Bumps and IR drop at the floorplan
# ============================================================================

$(TOP_BUILD)/bumps.toml: $(TOP_STAMPS)/floorplan.done $(TOP_FLOW)/bumps.py
	$(TOP_OPENROAD) -python -exit $(TOP_FLOW)/bumps.py \
	  --odb $(TOP_RESULTS)/2_floorplan.odb --out $@

define top_ir
	TOP_ODB=$(1) \
	TOP_BUMPS=$(TOP_BUILD)/bumps.toml \
	TOP_REPORT=$@ \
	TOP_TILE_SLOW_LIB=$(TOP_TILE_SLOW_LIB) \
	$(TOP_OPENROAD) -exit $(TOP_FLOW)/ir_drop.tcl > $(@:.rpt=.log) 2>&1
endef

$(TOP_BUILD)/ir_floorplan.rpt: $(TOP_BUILD)/bumps.toml $(TOP_STAMPS)/ir.hash
	$(call top_ir,$(TOP_RESULTS)/2_floorplan.odb)

$(TOP_BUILD)/ir_placed.rpt: $(TOP_BUILD)/bumps.toml $(TOP_STAMPS)/ir.hash $(TOP_STAMPS)/place.done
	$(call top_ir,$(TOP_RESULTS)/3_place.odb)

# ============================================================================
# Placement
# ============================================================================

$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/floorplan.done $(TOP_STAMPS)/place.hash
	$(TOP_ORFS) clean_place
	$(TOP_ORFS) place
	touch $@

# ============================================================================
# Clock tree, routing and final stage
# ============================================================================

$(TOP_STAMPS)/cts.done: $(TOP_STAMPS)/place.done $(TOP_STAMPS)/cts.hash
	$(TOP_ORFS_WIDE) clean_cts
	$(TOP_ORFS_WIDE) do-cts
	touch $@

$(TOP_STAMPS)/grt.done: $(TOP_STAMPS)/cts.done $(TOP_STAMPS)/grt.hash
	$(TOP_ORFS_WIDE) do-grt
	touch $@

$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/grt.done $(TOP_STAMPS)/route.hash
	rm -f $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_RESULTS)/5_route.*
	$(TOP_ORFS_ROUTE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# The GDS takes the tile's layout in; the SRAM has none on this machine and
# stays an empty cell (GDS_ALLOW_EMPTY)
$(TOP_STAMPS)/final.done: $(TOP_STAMPS)/route.done $(TOP_STAMPS)/final.hash
	$(TOP_ORFS_WIDE) do-finish
	$(TOP_ORFS_WIDE) ADDITIONAL_GDS=$(TOP_TILE_GDS) do-gds
	touch $@

# The ECO reads the routed database, which it never writes, and writes the
# filled one in its place (the stock filler step is a copy on this
# platform). The final report and the GDS are then written again from it.
# Ahead of it, the clock trim chooses flavor swaps of clock buffers on the
# routed top's extraction at SS, timed flat with the tiles, and reports the
# spread that they give at FF; the ECO applies them before its repair.
TOP_TRIM = FLOW_HOME=$(FLOW_HOME) TRIM_TILE_NETLIST=$(TOP_TILE_NETLIST) TRIM_TILE_SPEF=$(TOP_TILE_SPEF) \
  TRIM_TOP_NETLIST=$(TOP_RESULTS)/6_1_fill.before.v TRIM_TOP_SPEF=$(TOP_RESULTS)/6_1_fill.before.spef \
  TRIM_SWAPS=$(TOP_BUILD)/reports/clock_swaps.txt

$(TOP_STAMPS)/eco.done: $(TOP_STAMPS)/eco.hash $(TOP_STAMPS)/final.done
	@mkdir -p $(TOP_BUILD)/reports
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/eco_extract.tcl RUN_LOG_NAME_STEM=eco_extract \
	    ECO_INPUT_ODB=$(TOP_RESULTS)/5_route.odb ECO_SPEF=$(TOP_RESULTS)/6_1_fill.before.spef \
	    ECO_NETLIST=$(TOP_RESULTS)/6_1_fill.before.v
	$(TOP_TRIM) TRIM_MODE=trim TRIM_CORNER=slow TRIM_REPORT=$(TOP_BUILD)/reports/clock_trim_slow.rpt \
	    sta -no_splash -exit $(TOP_FLOW)/skew_trim.tcl > $(TOP_BUILD)/reports/clock_trim_slow.log 2>&1
	$(TOP_TRIM) TRIM_MODE=check TRIM_CORNER=fast TRIM_REPORT=$(TOP_BUILD)/reports/clock_trim_fast.rpt \
	    sta -no_splash -exit $(TOP_FLOW)/skew_trim.tcl > $(TOP_BUILD)/reports/clock_trim_fast.log 2>&1
	$(TOP_ORFS_ROUTE) run RUN_SCRIPT=$(TOP_FLOW)/eco.tcl RUN_LOG_NAME_STEM=eco \
	    ECO_CLOCK_SWAPS=$(TOP_BUILD)/reports/clock_swaps.txt FLOW_PROBE_HOLD_MARGIN=0 \
	    ECO_SPEF=$(TOP_RESULTS)/6_1_fill.before.spef \
	    ECO_INPUT_ODB=$(TOP_RESULTS)/5_route.odb ECO_INPUT_SDC=$(TOP_RESULTS)/5_route.sdc \
	    ECO_OUTPUT_ODB=$(TOP_RESULTS)/6_1_fill.odb ECO_OUTPUT_SDC=$(TOP_RESULTS)/6_1_fill.sdc \
	    ECO_SDC=sdc/trg_top/flow.sdc
	$(TOP_ORFS_WIDE) do-6_report
	$(TOP_ORFS_WIDE) ADDITIONAL_GDS=$(TOP_TILE_GDS) do-gds
	touch $@

$(TOP_BUILD)/reports/placed_%.txt: $(TOP_STAMPS)/place.done sdc/trg_top/%.sdc sdc/trg_top/clocks_ports.sdc \
                                   flow/common/placed_report.tcl
	@mkdir -p $(@D)
	$(TOP_ORFS) run RUN_SCRIPT=flow/common/placed_report.tcl RUN_LOG_NAME_STEM=placed_$* \
	  REPORT_ODB=$(TOP_RESULTS)/3_place.odb REPORT_MODE=$* \
	  REPORT_SDC=sdc/trg_top/$*.sdc REPORT_FILE=$@

# Timing, electrical misses and clock arrival by group at global route, one
# session a mode and corner, to judge a change before detailed routing
TOP_GRT_MODES ?= func scan_shift

top-grt-report: $(TOP_STAMPS)/grt.done
	@mkdir -p $(TOP_BUILD)/reports
	for mode in $(TOP_GRT_MODES); do \
	    for corner in slow fast; do \
	        $(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/grt_report.tcl RUN_LOG_NAME_STEM=grt_$${mode}_$$corner \
	            REPORT_ODB=$(TOP_RESULTS)/5_1_grt.odb REPORT_MODE=$$mode REPORT_CORNER=$$corner \
	            REPORT_SDC=sdc/trg_top/$$mode.sdc \
	            REPORT_TILE_LIB=$$(if [ $$corner = slow ]; then echo $(TOP_TILE_SLOW_LIB); else echo $(TOP_TILE_FAST_LIB); fi) \
	            REPORT_FILE=$(TOP_BUILD)/reports/grt_$${mode}_$$corner.txt || exit 1; \
	        head -n 12 $(TOP_BUILD)/reports/grt_$${mode}_$$corner.txt; \
	    done; \
	done

# The GUI draws the picture without a display
$(TOP_BUILD)/placed.png: $(TOP_STAMPS)/place.done $(TOP_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen $(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/picture.tcl \
	  RUN_LOG_NAME_STEM=picture PICTURE_ODB=$(TOP_RESULTS)/3_place.odb PICTURE_FILE=$@

$(TOP_BUILD)/routed.png: $(TOP_STAMPS)/eco.done $(TOP_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen $(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/picture.tcl \
	  RUN_LOG_NAME_STEM=picture_routed PICTURE_ODB=$(TOP_RESULTS)/6_final.odb PICTURE_FILE=$@

top-clean:
	rm -rf $(TOP_WORK) $(TOP_STAMPS) $(TOP_GRID_TCL) $(TOP_GRID_MK)
