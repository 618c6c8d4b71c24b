# ============================================================================
# Makefile  trg_top release 1.1, a functional ECO
# ============================================================================

# The 1.0 sources and flow stay as they are. The patches in eco/ are applied
# to a copy, whose synthesis is the reference of the ECO on the routed 1.0
# top and the source of its new cells.

ECO_BUILD    := build/trg_top_eco
ECO_STAMPS   := $(ECO_BUILD)/stamps
ECO_SRC      := $(ECO_BUILD)/src
ECO_SYNTH    := $(ECO_BUILD)/synth
ECO_RESULTS  := $(ECO_BUILD)/results
ECO_REPORTS  := $(ECO_BUILD)/reports

ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_COPIED   := rtl tb model tests
ECO_ORIGINAL  = $(sort $(shell find $(ECO_COPIED) -type f))

ECO_VERILOG_FILES = $(foreach name,$(TOP_RTL),$(ECO_SRC)/rtl/$(name).sv)
ECO_SYNTH_RESULTS = $(ECO_SYNTH)/results/asap7/trg_top/base

.PHONY: eco-src eco-synth

eco-src:   $(ECO_STAMPS)/src.done
eco-synth: $(ECO_STAMPS)/synth.done

# ============================================================================
# Patched sources
# ============================================================================

define eco_hash
	@mkdir -p $(ECO_STAMPS)
	@{ sha256sum $(1);$(if $(2), echo "$(2)";) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(ECO_STAMPS)/src.hash: FORCE
	$(call eco_hash,$(ECO_PATCHES) $(ECO_ORIGINAL))

# A patch must apply exactly, without fuzz or offset to another place
$(ECO_STAMPS)/src.done: $(ECO_STAMPS)/src.hash
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -F0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	touch $@

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

# The top's flow on the patched sources, in a work folder of the ECO's
eco_orfs = $(ORFS) \
  DESIGN_CONFIG=$(TOP_FLOW)/config.mk \
  WORK_HOME=$(1) \
  TOP_VERILOG_FILES="$(ECO_VERILOG_FILES)" \
  TOP_TILE_LEF=$(TOP_TILE_LEF) \
  TOP_TILE_SLOW_LIB=$(TOP_TILE_SLOW_LIB) \
  TOP_TILE_FAST_LIB=$(TOP_TILE_FAST_LIB) \
  TOP_TILE_CHAINS=$(TOP_TILE_CHAINS) \
  TOP_GRID_TCL=$(TOP_GRID_TCL) \
  TOP_GRID_MK=$(TOP_GRID_MK)

# The same synthesis as 1.0's
ECO_ORFS = $(call eco_orfs,$(ECO_SYNTH))

$(ECO_STAMPS)/synth.hash: $(ECO_STAMPS)/src.done FORCE
	$(call eco_hash,$(ECO_VERILOG_FILES) $(filter-out $(TOP_VERILOG_FILES),$(TOP_SYNTH_INPUTS)))

$(ECO_STAMPS)/synth.done: $(ECO_STAMPS)/synth.hash | $(TOP_GRID_MK)
	$(ECO_ORFS) clean_synth
	$(ECO_ORFS) synth
	touch $@

# ============================================================================
# Netlist comparison
# ============================================================================

# The routed 1.0 netlist against the patched synthesis: the cells to add,
# the pins to rewire, and a proof of every function that the patch reuses
ECO_START_NETLIST = $(TOP_RESULTS)/6_final.v
ECO_TARGET        = $(ECO_SYNTH_RESULTS)/1_2_yosys.v
ECO_PATCH         = $(ECO_REPORTS)/patch.txt
ECO_LIBERTY       = $(foreach vt,LVT RVT SLVT,$(addprefix $(TOP_PLATFORM)/lib/NLDM/asap7sc7p5t_, \
                      AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                      OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib \
                      SIMPLE_$(vt)_SS_nldm_211120.lib.gz)) \
                    $(TOP_PLATFORM)/lib/NLDM/fakeram7_256x32.lib $(TOP_TILE_SLOW_LIB)

.PHONY: eco-diff eco-layout eco-final

eco-diff:   $(ECO_STAMPS)/diff.done
eco-layout: $(ECO_STAMPS)/layout.done
eco-final:  $(ECO_STAMPS)/final.done

$(ECO_STAMPS)/diff.hash: $(ECO_STAMPS)/synth.done $(TOP_STAMPS)/eco.done FORCE
	$(call eco_hash,$(ECO_TARGET) $(ECO_START_NETLIST) $(TOP_FLOW)_eco/eco_diff.py $(ECO_LIBERTY))

$(ECO_STAMPS)/diff.done: $(ECO_STAMPS)/diff.hash
	@mkdir -p $(ECO_REPORTS)
	python3 $(TOP_FLOW)_eco/eco_diff.py --start $(ECO_START_NETLIST) --target $(ECO_TARGET) \
	  --liberty $(ECO_LIBERTY) --patch $(ECO_PATCH) --report $(ECO_REPORTS)/diff.txt \
	  --work $(ECO_BUILD)/diff > $(ECO_REPORTS)/diff.log 2>&1 || { tail -n 20 $(ECO_REPORTS)/diff.log; exit 1; }
	tail -n 12 $(ECO_REPORTS)/diff.log
	touch $@

# ============================================================================
# Layout
# ============================================================================

# The ECO reads the routed 1.0 top, which it never writes, and writes its
# own filled database. The final report and the GDS then come from the
# flow's own steps in the ECO's work folder.
ECO_WORK        := $(ECO_BUILD)/orfs
ECO_RESULTS     := $(ECO_WORK)/results/asap7/trg_top/base
ECO_ORFS_LAYOUT  = $(call eco_orfs,$(ECO_WORK))

$(ECO_STAMPS)/layout.hash: $(ECO_STAMPS)/diff.done FORCE
	$(call eco_hash,$(ECO_PATCH) $(TOP_FLOW)_eco/eco.tcl $(TOP_FLOW)/eco_extract.tcl $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef \
	  $(TOP_RESULTS)/scan_chains.txt sdc/trg_top/flow.sdc sdc/trg_top/clocks_ports.sdc flow/common/route_layers.tcl \
	  flow/common/route_threads.mk,route threads $(ROUTE_THREADS))

# Two rounds: the patch with its repair on estimated wires, and a repair on
# the extraction of the first round's routing, which 1.0's extraction
# script writes in a session of its own
ECO_ROUND = $(ECO_ORFS_LAYOUT) NUM_CORES=$(ROUTE_THREADS) run RUN_SCRIPT=$(TOP_FLOW)_eco/eco.tcl \
  ECO_SDC=sdc/trg_top/flow.sdc

$(ECO_STAMPS)/layout.done: $(ECO_STAMPS)/layout.hash
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	$(ECO_ROUND) RUN_LOG_NAME_STEM=eco_patch ECO_PATCH=$(ECO_PATCH) \
	    ECO_INPUT_ODB=$(TOP_RESULTS)/6_final.odb ECO_SPEF=$(TOP_RESULTS)/6_final.spef \
	    ECO_CHAINS_IN=$(TOP_RESULTS)/scan_chains.txt ECO_CHAINS_OUT=$(ECO_RESULTS)/scan_chains.txt \
	    ECO_OUTPUT_ODB=$(ECO_RESULTS)/6_1_patch.odb
	$(ECO_ORFS_LAYOUT) run RUN_SCRIPT=$(TOP_FLOW)/eco_extract.tcl RUN_LOG_NAME_STEM=eco_extract \
	    ECO_INPUT_ODB=$(ECO_RESULTS)/6_1_patch.odb ECO_SPEF=$(ECO_RESULTS)/6_1_patch.spef \
	    ECO_NETLIST=$(ECO_RESULTS)/6_1_patch.v
	$(ECO_ROUND) RUN_LOG_NAME_STEM=eco_repair ECO_PATCH= ECO_OWN_CELLS=$(ECO_RESULTS)/6_1_patch.cells.txt \
	    ECO_ROUTE_REPORT=$(ECO_RESULTS)/6_1_patch.drc.rpt \
	    ECO_INPUT_ODB=$(ECO_RESULTS)/6_1_patch.odb ECO_SPEF=$(ECO_RESULTS)/6_1_patch.spef \
	    ECO_OUTPUT_ODB=$(ECO_RESULTS)/6_1_fill.odb
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	touch $@

$(ECO_STAMPS)/final.done: $(ECO_STAMPS)/layout.done
	$(ECO_ORFS_LAYOUT) NUM_CORES=8 do-6_report
	$(ECO_ORFS_LAYOUT) NUM_CORES=8 ADDITIONAL_GDS=$(TOP_TILE_GDS) do-gds
	touch $@

# ============================================================================
# Sign-off and the project's checks on the ECO's database
# ============================================================================

SIGNOFF_ECO = build/signoff/trg_top_eco

.PHONY: signoff-eco release-eco eco-flat eco-skew eco-vt-share eco-floorplan eco-scan-sim eco-xcheck eco-checks

signoff-eco:
	$(SIGNOFF) run -j $(SIGNOFF_TOP_JOBS) signoff/trg_top_eco.toml --out $(SIGNOFF_ECO) --record

# The release run of 1.1: the release bars, under which an open item fails,
# against the figures in runs/signoff.csv. Sign-off refuses --release and
# --record in one run, so it runs after signoff-eco, in a folder of its own.
release-eco:
	$(SIGNOFF) run -j $(SIGNOFF_TOP_JOBS) signoff/trg_top_eco.toml --out build/signoff/release_eco --release

eco-flat:
	$(MAKE) --no-print-directory flat SIGNOFF_TOP=$(SIGNOFF_ECO) FLAT_DIR=build/flat_eco

eco-skew:
	$(MAKE) --no-print-directory skew SIGNOFF_TOP=$(SIGNOFF_ECO) SKEW_DIR=build/skew_eco

eco-vt-share:
	openroad -python -no_splash -exit scripts/vt_share.py \
	  --tile $(TILE_RESULTS)/6_final.odb --top $(ECO_RESULTS)/6_final.odb

eco-floorplan:
	openroad -python -no_splash -exit scripts/check_floorplan.py --level top --routed \
	  --odb $(ECO_RESULTS)/6_final.odb --config flow/trg_top/config.mk \
	  --chains $(ECO_RESULTS)/scan_chains.txt --tile-chains $(TILE_CHAINS)

eco-scan-sim:
	$(PYTHON) scripts/scan_sim.py --tile $(TILE_RESULTS)/6_final.v --tile-chains $(TILE_CHAINS) \
	  --top $(ECO_RESULTS)/6_final.v --top-chains $(ECO_RESULTS)/scan_chains.txt --out build/scan_sim/eco

eco-xcheck: eco-src
	XCHECK_DESIGN=designs/trg_top_eco.json XCHECK_BENCH=$(ECO_SRC)/tb XCHECK_OUT=build/xcheck_eco scripts/xcheck.sh

eco-checks: eco-flat eco-skew eco-vt-share eco-floorplan eco-scan-sim eco-xcheck

# ============================================================================
# Report and picture
# ============================================================================

.PHONY: eco-report eco-picture

eco-report: $(ECO_REPORTS)/eco.txt
eco-picture: $(ECO_REPORTS)/eco_area.png

$(ECO_REPORTS)/eco.txt: $(ECO_STAMPS)/layout.done
	grep -h '^ECO ' $(ECO_WORK)/logs/asap7/trg_top/base/eco_patch.log | sed 's/^ECO /ECO patch /' > $@
	grep -h '^ECO ' $(ECO_WORK)/logs/asap7/trg_top/base/eco_repair.log | sed 's/^ECO /ECO repair /' >> $@
	grep -h -E '^(registers|gates|pins|endpoints|nets|patterns)' $(ECO_REPORTS)/diff.txt | sed 's/^/DIFF /' >> $@

$(ECO_REPORTS)/eco_area.png: $(ECO_STAMPS)/final.done $(TOP_FLOW)_eco/picture.tcl
	QT_QPA_PLATFORM=offscreen $(ECO_ORFS_LAYOUT) run RUN_SCRIPT=$(TOP_FLOW)_eco/picture.tcl \
	  RUN_LOG_NAME_STEM=picture PICTURE_ODB=$(ECO_RESULTS)/6_final.odb \
	  PICTURE_CELLS="$(ECO_RESULTS)/6_1_patch.cells.txt $(ECO_RESULTS)/6_1_fill.cells.txt" PICTURE_FILE=$@

# ============================================================================
# Hand-off views of release 1.1
# ============================================================================

# The views of release 1.0's make handoff, from the ECO's database and its
# sign-off run, in a folder of their own
.PHONY: handoff-eco

handoff-eco:
	$(MAKE) --no-print-directory handoff HANDOFF_DIR=build/handoff_eco \
	  HANDOFF_ODB=$(ECO_RESULTS)/6_final.odb HANDOFF_GDS=$(ECO_RESULTS)/6_final.gds \
	  HANDOFF_SIGNOFF_RUN=$(SIGNOFF_ECO) HANDOFF_SIGNOFF_CONFIG=signoff/trg_top_eco.toml
