# ============================================================================
# Makefile  trg_tile flow from RTL to global route and views
# ============================================================================

include flow/common/orfs.mk
include flow/common/route_threads.mk

TILE_BUILD   ?= build/trg_tile
TILE_WORK     = $(TILE_BUILD)/orfs
TILE_RESULTS  = $(TILE_WORK)/results/asap7/trg_tile/base
TILE_STAMPS   = $(TILE_BUILD)/stamps
TILE_ABSTRACT = $(TILE_BUILD)/abstract

TILE_RTL ?= rtl/trg_pkg.sv rtl/clock_gate.sv $(sort $(wildcard rtl/tile_*.sv)) rtl/trg_tile.sv

TILE_ORFS = $(ORFS) DESIGN_CONFIG=flow/trg_tile/config.mk WORK_HOME=$(TILE_WORK) \
            VERILOG_FILES="$(TILE_RTL)"

# Detailed routing runs on ROUTE_THREADS (route_threads.mk), since its result depends
# on the thread count
TILE_ORFS_WIDE = $(TILE_ORFS) NUM_CORES=$(ROUTE_THREADS)

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-final tile-eco tile-abstract tile-abstract-early
.PHONY: tile-report tile-stage-report tile-picture tile-clean

tile-synth:     $(TILE_STAMPS)/synth.done
tile-floorplan: $(TILE_STAMPS)/floorplan.done
tile-place:     $(TILE_STAMPS)/place.done
tile-cts:       $(TILE_STAMPS)/cts.done
tile-grt:       $(TILE_STAMPS)/grt.done
tile-route:     $(TILE_STAMPS)/route.done
tile-final:     $(TILE_STAMPS)/eco.done
tile-eco:       $(TILE_STAMPS)/eco.done
tile-abstract:  $(TILE_STAMPS)/abstract.done

# The early views come from the placed tile and let the top's floorplan and
# placement start before the tile is routed.
tile-abstract-early: $(TILE_STAMPS)/abstract_early.done

# ============================================================================
# Content hashes
# ============================================================================

# Each stage hashes its own inputs and the hash of the stage before it. The
# hash file is rewritten only when its content changes, so a stage reruns
# after a change of content and never after a mere change of date.
define tile_hash
	@mkdir -p $(@D)
	@{ sha256sum $(1);$(if $(2), echo "$(2)";) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

TILE_SYNTH_INPUTS = $(TILE_RTL) \
                    sdc/trg_tile/flow.sdc sdc/trg_tile/clocks_ports.sdc \
                    flow/common/settings.mk flow/common/orfs.mk flow/trg_tile/config.mk

TILE_FLOORPLAN_INPUTS = $(TILE_STAMPS)/synth.hash \
                        flow/common/scan_swap.tcl flow/trg_tile/pins.tcl flow/trg_tile/pdn.tcl

TILE_PLACE_INPUTS = $(TILE_STAMPS)/floorplan.hash \
                    flow/common/scan_stitch.tcl flow/common/connect_supplies.tcl

TILE_CTS_INPUTS = $(TILE_STAMPS)/place.hash \
                  flow/common/clock_wire.tcl flow/common/post_cts.tcl

TILE_GRT_INPUTS = $(TILE_STAMPS)/cts.hash flow/common/route_layers.tcl

TILE_ROUTE_INPUTS = $(TILE_STAMPS)/grt.hash flow/common/route_threads.mk

TILE_FINAL_INPUTS = $(TILE_STAMPS)/route.hash

TILE_ECO_INPUTS = $(TILE_STAMPS)/final.hash flow/trg_tile/eco.tcl

TILE_ABSTRACT_INPUTS = $(TILE_STAMPS)/eco.hash \
                       sdc/trg_tile/abstract.sdc flow/trg_tile/abstract.tcl \
                       flow/common/check_annotation.tcl

TILE_ABSTRACT_EARLY_INPUTS = $(TILE_STAMPS)/place.hash \
                             sdc/trg_tile/abstract.sdc flow/trg_tile/abstract.tcl \
                             flow/common/check_annotation.tcl

$(TILE_STAMPS)/synth.hash: FORCE
	$(call tile_hash,$(TILE_SYNTH_INPUTS))

$(TILE_STAMPS)/floorplan.hash: $(TILE_STAMPS)/synth.hash FORCE
	$(call tile_hash,$(TILE_FLOORPLAN_INPUTS))

$(TILE_STAMPS)/place.hash: $(TILE_STAMPS)/floorplan.hash FORCE
	$(call tile_hash,$(TILE_PLACE_INPUTS))

$(TILE_STAMPS)/cts.hash: $(TILE_STAMPS)/place.hash FORCE
	$(call tile_hash,$(TILE_CTS_INPUTS))

$(TILE_STAMPS)/grt.hash: $(TILE_STAMPS)/cts.hash FORCE
	$(call tile_hash,$(TILE_GRT_INPUTS))

$(TILE_STAMPS)/route.hash: $(TILE_STAMPS)/grt.hash FORCE
	$(call tile_hash,$(TILE_ROUTE_INPUTS),route threads $(ROUTE_THREADS))

$(TILE_STAMPS)/final.hash: $(TILE_STAMPS)/route.hash FORCE
	$(call tile_hash,$(TILE_FINAL_INPUTS))

$(TILE_STAMPS)/eco.hash: $(TILE_STAMPS)/final.hash FORCE
	$(call tile_hash,$(TILE_ECO_INPUTS))

$(TILE_STAMPS)/abstract.hash: $(TILE_STAMPS)/eco.hash FORCE
	$(call tile_hash,$(TILE_ABSTRACT_INPUTS))

$(TILE_STAMPS)/abstract_early.hash: $(TILE_STAMPS)/place.hash FORCE
	$(call tile_hash,$(TILE_ABSTRACT_EARLY_INPUTS))

.PHONY: FORCE
FORCE:

# ============================================================================
# Stages
# ============================================================================

$(TILE_STAMPS)/synth.done: $(TILE_STAMPS)/synth.hash
	$(TILE_ORFS) clean_synth
	$(TILE_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $< $@

$(TILE_STAMPS)/floorplan.done: $(TILE_STAMPS)/floorplan.hash $(TILE_STAMPS)/synth.done
	$(TILE_ORFS) do-floorplan
	cp $< $@

$(TILE_STAMPS)/place.done: $(TILE_STAMPS)/place.hash $(TILE_STAMPS)/floorplan.done
	$(TILE_ORFS) do-place
	cp $< $@

$(TILE_STAMPS)/cts.done: $(TILE_STAMPS)/cts.hash $(TILE_STAMPS)/place.done
	$(TILE_ORFS) clean_cts
	$(TILE_ORFS) do-cts
	cp $< $@

$(TILE_STAMPS)/grt.done: $(TILE_STAMPS)/grt.hash $(TILE_STAMPS)/cts.done
	$(TILE_ORFS) do-grt
	cp $< $@

$(TILE_STAMPS)/route.done: $(TILE_STAMPS)/route.hash $(TILE_STAMPS)/grt.done
	rm -f $(TILE_RESULTS)/5_2_route.odb $(TILE_RESULTS)/5_3_fillcell.odb $(TILE_RESULTS)/5_route.*
	$(TILE_ORFS_WIDE) do-5_2_route
	$(TILE_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	cp $< $@

$(TILE_STAMPS)/final.done: $(TILE_STAMPS)/final.hash $(TILE_STAMPS)/route.done
	$(TILE_ORFS) do-finish
	$(TILE_ORFS) do-gds
	cp $< $@

# The ECO edits the filled database, and the final stage and GDS are written
# again from it
$(TILE_STAMPS)/eco.done: $(TILE_STAMPS)/eco.hash $(TILE_STAMPS)/final.done
	$(TILE_ORFS) run RUN_SCRIPT=flow/trg_tile/eco.tcl RUN_LOG_NAME_STEM=eco \
	    ECO_ODB=$(TILE_RESULTS)/6_1_fill.odb
	$(TILE_ORFS) do-6_report do-gds
	cp $< $@

# One session a corner, so that no view takes another corner's delays
define tile_views
	@mkdir -p $(2)
	cp $(TILE_RESULTS)/scan_chains.txt $(2)/scan_chains.txt
	for corner in slow fast typical; do \
	    $(TILE_ORFS) run RUN_SCRIPT=flow/trg_tile/abstract.tcl RUN_LOG_NAME_STEM=abstract_$(1)_$$corner \
	        ABSTRACT_CORNER=$$corner ABSTRACT_STAGE=$(1) ABSTRACT_DIR=$(2) || exit 1; \
	done
endef

$(TILE_STAMPS)/abstract.done: $(TILE_STAMPS)/abstract.hash $(TILE_STAMPS)/eco.done
	$(call tile_views,final,$(TILE_ABSTRACT))
	cp $< $@

$(TILE_STAMPS)/abstract_early.done: $(TILE_STAMPS)/abstract_early.hash $(TILE_STAMPS)/place.done
	$(call tile_views,place,$(TILE_BUILD)/abstract_early)
	cp $< $@

# ============================================================================
# Reports
# ============================================================================

TILE_MODES = func scan_capture scan_shift

tile-report: $(TILE_STAMPS)/place.done
	@mkdir -p $(TILE_BUILD)/reports
	for mode in $(TILE_MODES); do \
	    $(TILE_ORFS) run RUN_SCRIPT=flow/common/placed_report.tcl RUN_LOG_NAME_STEM=placed_$$mode \
	        REPORT_ODB=$(TILE_RESULTS)/3_place.odb REPORT_MODE=$$mode \
	        REPORT_SDC=sdc/trg_tile/$$mode.sdc REPORT_FILE=$(TILE_BUILD)/reports/placed_$$mode.txt \
	        || exit 1; \
	done

# Setup at the slow corner and hold at both, one session each, after the tree
# (TILE_STAGE = cts, placement parasitics) or after global routing
# (TILE_STAGE = grt, whose parasitics a session of its own writes first)
TILE_STAGE        ?= cts
TILE_STAGE_ODB     = $(if $(filter grt,$(TILE_STAGE)),5_1_grt,4_cts)
TILE_STAGE_SPEF    = $(TILE_BUILD)/reports/$(TILE_STAGE).spef
TILE_STAGE_MODES   = func scan_shift

tile-stage-report: $(TILE_STAMPS)/$(TILE_STAGE).done
	@mkdir -p $(TILE_BUILD)/reports
ifeq ($(TILE_STAGE),grt)
	$(TILE_ORFS) run RUN_SCRIPT=flow/common/grt_parasitics.tcl RUN_LOG_NAME_STEM=grt_parasitics \
	    REPORT_ODB=$(TILE_RESULTS)/5_1_grt.odb REPORT_SDC=$(TILE_RESULTS)/5_1_grt.sdc \
	    REPORT_SPEF=$(TILE_STAGE_SPEF) REPORT_CONGESTION=$(TILE_BUILD)/reports/grt_congestion.csv
endif
	for mode in $(TILE_STAGE_MODES); do \
	    for corner in slow fast; do \
	        $(TILE_ORFS) run RUN_SCRIPT=flow/common/stage_report.tcl \
	            RUN_LOG_NAME_STEM=$(TILE_STAGE)_$${mode}_$$corner \
	            REPORT_ODB=$(TILE_RESULTS)/$(TILE_STAGE_ODB).odb \
	            $(if $(filter grt,$(TILE_STAGE)),REPORT_SPEF=$(TILE_STAGE_SPEF)) \
	            REPORT_MODE=$$mode REPORT_CORNER=$$corner REPORT_SDC=sdc/trg_tile/$$mode.sdc \
	            REPORT_FILE=$(TILE_BUILD)/reports/$(TILE_STAGE)_$${mode}_$$corner.txt \
	            || exit 1; \
	    done; \
	done

# The GUI writes a full-colour image, which an 8-colour palette brings under
# 200 KB.
tile-picture: $(TILE_STAMPS)/place.done
	@mkdir -p $(TILE_BUILD)/reports
	$(TILE_ORFS) run RUN_SCRIPT=flow/common/picture.tcl RUN_LOG_NAME_STEM=picture \
	    PICTURE_ODB=$(TILE_RESULTS)/3_place.odb PICTURE_FILE=$(TILE_BUILD)/reports/placed_full.png
	convert $(TILE_BUILD)/reports/placed_full.png -colors 8 PNG8:$(TILE_BUILD)/trg_tile_placed.png

tile-clean:
	rm -rf $(TILE_WORK) $(TILE_STAMPS) $(TILE_ABSTRACT) $(TILE_BUILD)/abstract_early $(TILE_BUILD)/reports $(TILE_BUILD)/trg_tile_placed.png
