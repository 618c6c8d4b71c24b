# ============================================================================
# Makefile  Cassino-TRG build, checks and sign-off
# ============================================================================

# Every target runs from the repository's root. Build products go to build/.

SHELL := /bin/bash

include flow/trg_tile/Makefile
include flow/trg_top/Makefile
include flow/trg_top_eco/Makefile
include flow/handoff.mk

PYTHON  ?= python3
# signoff runs on a fixed number of cores, so that two runs repeat exactly.
# The tile's run goes beside the top's build in make signoff and gets four.
# The top's run, whose DRC deck takes most of its time, runs alone and gets
# all but one of the machine's 15 cores.
SIGNOFF_JOBS     ?= 4
SIGNOFF_TOP_JOBS ?= 14
SIGNOFF ?= signoff
SIGNOFF_RUN = $(SIGNOFF) run -j $(SIGNOFF_JOBS)

.PHONY: all test model-test xcheck workload bench bench-eco bumps early floorplan-check floorplan-check-top floorplan-check-routed place flat skew vt-share scan-sim signoff signoff-tile signoff-top clean

all: place

# ============================================================================
# Model and vectors
# ============================================================================

model-test:
	$(PYTHON) model/test_model.py

# Four-state check that no control output is unknown after reset
xcheck:
	scripts/xcheck.sh

# The workload vectors are committed; this target writes them again.
workload:
	$(PYTHON) model/gen_workload.py

# ============================================================================
# Testbench and function checks
# ============================================================================

bench:
	$(SIGNOFF_RUN) signoff/trg_top.toml --only lock,design,bench,mutants,coverage --out build/signoff/bench
	$(SIGNOFF_RUN) signoff/trg_tile.toml --only design,coverage --out build/signoff/bench_tile

# The same checks on the patched RTL and bench of release 1.1, the
# trigger position's carry and saturation from a loaded start, which only
# the RTL can reach, and the reset test at a short and the shortest rst_n
bench-eco: eco-src
	$(SIGNOFF_RUN) signoff/trg_top_eco.toml --only lock,design,bench,mutants,coverage --out build/signoff/bench_eco
	bash $(ECO_SRC)/tb/position_load.sh
	flow/trg_top_eco/position_load_mutant.sh $(ECO_SRC)
	flow/trg_top_eco/reset_length.sh $(ECO_SRC)

# ============================================================================
# Placement of both levels
# ============================================================================

# The sign-off configuration includes the bump feed points, which follow the
# floorplan; this target writes the committed copy again.
bumps: $(TOP_BUILD)/bumps.toml
	cp $(TOP_BUILD)/bumps.toml signoff/trg_top_bumps.toml

# The top is placed here on the tile's early views, from its placement
place: tile-place tile-abstract-early
	$(MAKE) --no-print-directory top-place TOP_TILE_DIR=build/trg_tile/abstract_early

# ============================================================================
# Early constraint checks and the floorplan check
# ============================================================================

TILE_PLACED = $(TILE_RESULTS)/3_place.odb
TILE_GPL    = $(TILE_RESULTS)/3_3_place_gp.odb

early-tile: tile-place
	$(SIGNOFF_RUN) signoff/trg_tile.toml --early $(TILE_PLACED) --out build/signoff/early_tile

# CI reads the tile's early views: TOP_TILE_DIR=build/trg_tile/abstract_early
early-top: top-synth
	$(SIGNOFF_RUN) signoff/trg_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/early_top \
	  -D tile_views=$(TOP_TILE_DIR)

early: early-tile early-top

TILE_CHAINS = $(TILE_RESULTS)/scan_chains.txt

floorplan-check: tile-place
	openroad -python -no_splash -exit scripts/check_floorplan.py --level tile --odb $(TILE_PLACED) \
	  --config flow/trg_tile/config.mk --chains $(TILE_CHAINS)
	CHAIN_ODB=$(TILE_PLACED) CHAIN_REPORT=$(TILE_CHAINS) openroad -no_splash -exit scripts/trace_chains.tcl

floorplan-check-top: top-place
	openroad -python -no_splash -exit scripts/check_floorplan.py --level top --odb $(TOP_RESULTS)/3_place.odb --config flow/trg_top/config.mk

# ============================================================================
# Sign-off of both levels
# ============================================================================

# The top's check of levels reads the tile's run in build/signoff/trg_tile
signoff-tile:
	$(SIGNOFF_RUN) signoff/trg_tile.toml --out build/signoff/trg_tile --record

signoff-top:
	$(SIGNOFF) run -j $(SIGNOFF_TOP_JOBS) signoff/trg_top.toml --out build/signoff/trg_top --record

# Both levels from the RTL to GDS, both sign-off runs and the project's own
# checks, with a summary in build/signoff_all/summary.txt.
# SIGNOFF_FROM=STEP resumes a stopped run at that step, and SIGNOFF_TO=STEP
# stops after that step.
signoff:
	scripts/signoff_all.sh $(if $(SIGNOFF_FROM),--from $(SIGNOFF_FROM)) $(if $(SIGNOFF_TO),--to $(SIGNOFF_TO))

# ============================================================================
# Flat timing across the levels
# ============================================================================

FLAT_DIR      = build/flat
FLAT_MODES    = func scan_shift scan_capture mbist
SIGNOFF_TILE  = build/signoff/trg_tile
SIGNOFF_TOP   = build/signoff/trg_top

# Both levels' final netlists and extracted parasitics, as the sign-off runs
# wrote them (parasitics/SS.spef and FF.spef), with each tile copy's
# parasitics read under its instance. One sta session a mode and corner, the
# eight side by side; a session that stops or writes no
# report fails the target.
flat:
	@mkdir -p $(FLAT_DIR)
	for mode in $(FLAT_MODES); do \
	  for corner in slow fast; do \
	    spef=$$(if [ $$corner = slow ]; then echo SS; else echo FF; fi); \
	    rm -f $(FLAT_DIR)/$$mode.$$corner.rpt $(FLAT_DIR)/$$mode.$$corner.status; \
	    ( FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORT=$(FLAT_DIR)/$$mode.$$corner.rpt \
	      FLAT_TILE_V=$(SIGNOFF_TILE)/layout/final.v FLAT_TOP_V=$(SIGNOFF_TOP)/layout/final.v \
	      FLAT_TILE_SPEF=$(SIGNOFF_TILE)/parasitics/$$spef.spef FLAT_TOP_SPEF=$(SIGNOFF_TOP)/parasitics/$$spef.spef \
	        sta -no_splash -exit scripts/flat_timing.tcl > $(FLAT_DIR)/sta_$$mode.$$corner.log 2>&1; \
	      echo $$? > $(FLAT_DIR)/$$mode.$$corner.status ) & \
	  done; \
	done; \
	wait; \
	status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in slow fast; do \
	    [ "$$(cat $(FLAT_DIR)/$$mode.$$corner.status 2>/dev/null)" = 0 ] || status=1; \
	    grep -h -E "^(mode|corner|setup_wns_ps|hold_wns_ps|loaded|FLAT)" $(FLAT_DIR)/$$mode.$$corner.rpt | paste -sd' ' || status=1; \
	  done; \
	done; \
	exit $$status

# ============================================================================
# Scan shift and MBIST on the routed netlists
# ============================================================================

scan-sim:
	$(PYTHON) scripts/scan_sim.py --tile $(TILE_RESULTS)/6_final.v --tile-chains $(TILE_CHAINS) \
	  --top $(TOP_RESULTS)/6_final.v --top-chains $(TOP_RESULTS)/scan_chains.txt --out build/scan_sim/final

# ============================================================================
# Clock skew, Vt share and the routed floorplan
# ============================================================================

SKEW_DIR = build/skew

# The limit holds at SS and FF. TT is reported for information, from the
# sign-off runs' TT parasitics, and a TT run that stops fails the target.
SKEW_CORNERS     = slow typical fast
SKEW_INFORMATION = typical

skew:
	@mkdir -p $(SKEW_DIR)
	status=0; \
	for corner in $(SKEW_CORNERS); do \
	  spef=$$(case $$corner in slow) echo SS;; typical) echo TT;; fast) echo FF;; esac); \
	  information=$$(if [[ " $(SKEW_INFORMATION) " == *" $$corner "* ]]; then echo 1; else echo 0; fi); \
	  rm -f $(SKEW_DIR)/skew.$$corner.rpt; \
	  SKEW_TILE_NETLIST=$(SIGNOFF_TILE)/layout/final.v SKEW_TOP_NETLIST=$(SIGNOFF_TOP)/layout/final.v \
	  SKEW_TILE_SPEF=$(SIGNOFF_TILE)/parasitics/$$spef.spef SKEW_TOP_SPEF=$(SIGNOFF_TOP)/parasitics/$$spef.spef \
	  SKEW_CORNER=$$corner SKEW_INFORMATION_ONLY=$$information SKEW_REPORT=$(SKEW_DIR)/skew.$$corner.rpt \
	    sta -no_splash -exit scripts/clock_skew.tcl > $(SKEW_DIR)/skew.$$corner.log 2>&1 || status=1; \
	  tail -n 1 $(SKEW_DIR)/skew.$$corner.rpt || status=1; \
	done; \
	for corner in $(SKEW_CORNERS); do \
	  echo "$$corner:"; grep -E "^(group|top|tiles|sram|all) " $(SKEW_DIR)/skew.$$corner.rpt || status=1; \
	done; \
	exit $$status

vt-share:
	openroad -python -no_splash -exit scripts/vt_share.py \
	  --tile $(TILE_RESULTS)/6_final.odb --top $(TOP_RESULTS)/6_final.odb

floorplan-check-routed:
	openroad -python -no_splash -exit scripts/check_floorplan.py --level tile --routed \
	  --odb $(TILE_RESULTS)/6_final.odb --config flow/trg_tile/config.mk --chains $(TILE_CHAINS)
	openroad -python -no_splash -exit scripts/check_floorplan.py --level top --routed \
	  --odb $(TOP_RESULTS)/6_final.odb --config flow/trg_top/config.mk \
	  --chains $(TOP_RESULTS)/scan_chains.txt --tile-chains $(TILE_CHAINS)

# ============================================================================
# Layout pictures of the routed levels
# ============================================================================

# The committed pictures in runs/ come from these targets. An 8-colour
# palette keeps each under 200 KB.
.PHONY: pictures

pictures: build/pictures/trg_tile_routed.png build/pictures/trg_top_routed.png build/pictures/trg_top_eco_area.png

build/pictures/trg_tile_routed.png: $(TILE_RESULTS)/6_final.odb flow/common/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen $(TILE_ORFS) run RUN_SCRIPT=flow/common/picture.tcl RUN_LOG_NAME_STEM=picture_routed \
	    PICTURE_ODB=$< PICTURE_FILE=$(@D)/trg_tile_full.png
	convert $(@D)/trg_tile_full.png -colors 8 PNG8:$@

build/pictures/trg_top_routed.png: $(TOP_BUILD)/routed.png
	@mkdir -p $(@D)
	convert $< -colors 8 PNG8:$@

build/pictures/trg_top_eco_area.png: $(ECO_REPORTS)/eco_area.png
	@mkdir -p $(@D)
	convert $< -colors 8 PNG8:$@

# ============================================================================
# Continuous integration
# ============================================================================

test:
	scripts/ci_checks.sh

clean:
	rm -rf build/*
