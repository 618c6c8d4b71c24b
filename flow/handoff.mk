# ============================================================================
# handoff.mk  Hand-off views of trg_top and trg_tile
# ============================================================================

ifndef HANDOFF_MK
HANDOFF_MK := 1

# The including file keeps its own default goal
handoff_goal := $(.DEFAULT_GOAL)

HANDOFF_DIR      ?= build/handoff
HANDOFF_WORK      = $(HANDOFF_DIR)/work
HANDOFF_THREADS  ?= 2
HANDOFF_OPENROAD  = openroad -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_STA       = sta -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_PYTHON   ?= $(or $(PYTHON_EXE),python3)

# ============================================================================
# Inputs
# ============================================================================

HANDOFF_DESIGN       ?= trg_top
HANDOFF_ODB          ?= $(TOP_RESULTS)/6_final.odb
HANDOFF_GDS          ?= $(TOP_RESULTS)/6_final.gds
HANDOFF_SDC_DIR      ?= sdc/trg_top
HANDOFF_ABSTRACT_SDC ?= $(HANDOFF_SDC_DIR)/abstract.sdc
HANDOFF_MODES        ?= func scan_shift scan_capture mbist
HANDOFF_SIGNOFF_SDC  ?= /opt/signoff/sdc.tcl

# The tile's own netlist and parasitics are handed off beside the top's
HANDOFF_TILE         ?= trg_tile
HANDOFF_TILE_ODB     ?= $(TILE_RESULTS)/6_final.odb
HANDOFF_TILE_GDS     ?= $(TILE_RESULTS)/6_final.gds
HANDOFF_TILE_SDC     ?= sdc/trg_tile/abstract.sdc
HANDOFF_TILE_DIR     ?= $(TOP_TILE_DIR)

HANDOFF_PLATFORM      = $(FLOW_HOME)/platforms/asap7
HANDOFF_RCX_RULES    ?= $(HANDOFF_PLATFORM)/rcx_patterns.rules

# The platform ships the SRAM's LEF and a typical Liberty view only. Without
# a GDS its cell stays empty in the merged layout, to be replaced by name.
HANDOFF_SRAM          = fakeram7_256x32
HANDOFF_SRAM_LIB      = $(HANDOFF_PLATFORM)/lib/NLDM/$(HANDOFF_SRAM).lib
HANDOFF_SRAM_GDS     ?= $(wildcard $(HANDOFF_PLATFORM)/gds/$(HANDOFF_SRAM).gds)
# The top's GDS from the flow already holds the tile's layout
HANDOFF_MACRO_GDS    ?= $(HANDOFF_SRAM_GDS)
HANDOFF_GDS_ABSTRACT ?= $(if $(HANDOFF_SRAM_GDS),,$(HANDOFF_SRAM))

HANDOFF_LIB_NOTE     ?= $(HANDOFF_SRAM) arcs come from its typical-only view at every corner, so timing through the SRAMs is an estimate

# ============================================================================
# Libraries
# ============================================================================

# The threshold voltages of ASAP7_USE_VT, and the files that the platform
# lists for each
HANDOFF_VTS = LVT RVT SLVT

handoff_cells = $(foreach vt,$(HANDOFF_VTS),$(addprefix $(HANDOFF_PLATFORM)/lib/NLDM/asap7sc7p5t_, \
                  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                  OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
                  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))

# CORNER stands for slow, fast or typical
HANDOFF_MACRO_LIBS ?= $(HANDOFF_SRAM_LIB) $(HANDOFF_TILE_DIR)/trg_tile_CORNER.lib

HANDOFF_LIBS_slow    = $(call handoff_cells,SS) $(subst CORNER,slow,$(HANDOFF_MACRO_LIBS))
HANDOFF_LIBS_fast    = $(call handoff_cells,FF) $(subst CORNER,fast,$(HANDOFF_MACRO_LIBS))
HANDOFF_LIBS_typical = $(call handoff_cells,TT) $(subst CORNER,typical,$(HANDOFF_MACRO_LIBS))
HANDOFF_LIBS_all     = $(sort $(HANDOFF_LIBS_slow) $(HANDOFF_LIBS_fast) $(HANDOFF_LIBS_typical))

# ============================================================================
# Views
# ============================================================================

HANDOFF_TOP     = $(HANDOFF_DIR)/$(HANDOFF_DESIGN)
HANDOFF_SLOW    = $(HANDOFF_TOP).lef $(HANDOFF_TOP)_slow.lib $(HANDOFF_TOP).v $(HANDOFF_TOP).spef
HANDOFF_LOWER   = $(if $(HANDOFF_TILE),$(HANDOFF_DIR)/$(HANDOFF_TILE).v $(HANDOFF_DIR)/$(HANDOFF_TILE).spef)
HANDOFF_SDCS    = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/$(mode).sdc)
HANDOFF_LIBERTY = $(HANDOFF_TOP)_slow.lib $(HANDOFF_TOP)_fast.lib $(HANDOFF_TOP)_typical.lib
HANDOFF_CHAINS  = $(HANDOFF_TOP)_chains.txt $(if $(HANDOFF_TILE),$(HANDOFF_DIR)/$(HANDOFF_TILE)_chains.txt)
HANDOFF_VIEWS   = $(HANDOFF_TOP).gds $(HANDOFF_SLOW) $(HANDOFF_TOP)_fast.lib $(HANDOFF_TOP)_typical.lib \
                  $(HANDOFF_LOWER) $(HANDOFF_SDCS) $(HANDOFF_CHAINS)
HANDOFF_SOURCES = $(HANDOFF_ODB) $(HANDOFF_GDS) $(if $(HANDOFF_TILE),$(HANDOFF_TILE_ODB) $(HANDOFF_TILE_GDS)) $(HANDOFF_MACRO_GDS) \
                  $(filter-out $(HANDOFF_PLATFORM)/lib/NLDM/asap7sc7p5t_%,$(HANDOFF_LIBS_all))

.PHONY: handoff handoff-clean

handoff: $(HANDOFF_DIR)/MANIFEST

# One session at a time, each on HANDOFF_THREADS threads
.NOTPARALLEL: $(HANDOFF_DIR)/MANIFEST

# ============================================================================
# Content hashes
# ============================================================================

# A view is written again when the content of its inputs changes. A missing
# input stops the hash, and with it the target.
define handoff_hash
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(HANDOFF_WORK)/gds.hash: FORCE
	$(call handoff_hash,$(HANDOFF_GDS) $(HANDOFF_MACRO_GDS) flow/trg_top/handoff_gds.py flow/handoff.mk)

$(HANDOFF_WORK)/views.hash: FORCE
	$(call handoff_hash,$(HANDOFF_ODB) $(HANDOFF_ABSTRACT_SDC) $(HANDOFF_LIBS_all) $(HANDOFF_RCX_RULES) \
	  flow/trg_top/handoff.tcl flow/common/check_annotation.tcl flow/handoff.mk)

$(HANDOFF_WORK)/tile.hash: FORCE
	$(call handoff_hash,$(HANDOFF_TILE_ODB) $(HANDOFF_TILE_SDC) $(call handoff_cells,SS) $(HANDOFF_RCX_RULES) \
	  flow/trg_top/handoff.tcl flow/common/check_annotation.tcl flow/handoff.mk)

$(HANDOFF_WORK)/sdc.hash: FORCE
	$(call handoff_hash,$(HANDOFF_MODES:%=$(HANDOFF_SDC_DIR)/%.sdc) $(HANDOFF_SDC_DIR)/clocks_ports.sdc \
	  $(HANDOFF_SIGNOFF_SDC) flow/trg_top/handoff_sdc.tcl flow/trg_top/handoff_check.tcl flow/handoff.mk)

$(HANDOFF_WORK)/chains.hash: FORCE
	$(call handoff_hash,$(HANDOFF_ODB) $(if $(HANDOFF_TILE),$(HANDOFF_TILE_ODB)) scripts/chain_defs.tcl scripts/scan_walk.tcl flow/handoff.mk)

.PHONY: FORCE
FORCE:

# ============================================================================
# Layout
# ============================================================================

$(HANDOFF_TOP).gds: $(HANDOFF_WORK)/gds.hash
	$(HANDOFF_PYTHON) flow/trg_top/handoff_gds.py --top $(HANDOFF_GDS) --design $(HANDOFF_DESIGN) \
	  $(addprefix --macro ,$(HANDOFF_MACRO_GDS)) $(addprefix --abstract ,$(HANDOFF_GDS_ABSTRACT)) \
	  --out $(HANDOFF_WORK)/$(@F) > $(HANDOFF_WORK)/gds.log 2>&1 || { cat $(HANDOFF_WORK)/gds.log; exit 1; }
	mv $(HANDOFF_WORK)/$(@F) $@

# The LEF abstract against the merged GDS: outline, pin shapes and labels
$(HANDOFF_WORK)/lef_gds.txt: $(HANDOFF_TOP).lef $(HANDOFF_TOP).gds scripts/check_lef_gds.py
	$(HANDOFF_PYTHON) scripts/check_lef_gds.py --lef $(HANDOFF_TOP).lef --gds $(HANDOFF_TOP).gds > $@.new \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	@tail -n 2 $@

# ============================================================================
# Abstract, timing models, netlists and parasitics
# ============================================================================

# One session a corner, so that no model takes another corner's delays.
# $(1) corner, $(2) views, $(3) database, $(4) SDC, $(5) libraries,
# $(6) log name, $(7) outputs
define handoff_session
	@mkdir -p $(HANDOFF_WORK)
	@echo "handoff: $(6)"
	@start=$$(date +%s); \
	HANDOFF_CORNER=$(1) HANDOFF_VIEWS="$(2)" HANDOFF_ODB=$(3) HANDOFF_SDC=$(4) HANDOFF_LIBS="$(5)" \
	HANDOFF_RCX_RULES=$(HANDOFF_RCX_RULES) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) \
	HANDOFF_LIB_NOTE="$(HANDOFF_LIB_NOTE)" \
	  $(HANDOFF_OPENROAD) flow/trg_top/handoff.tcl > $(HANDOFF_WORK)/$(6).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/$(6).log; rm -f $(7); exit 1; }; \
	echo "handoff: $(6) took $$(($$(date +%s) - start)) s"
endef

$(HANDOFF_SLOW) &: $(HANDOFF_WORK)/views.hash
	$(call handoff_session,slow,lib lef verilog spef,$(HANDOFF_ODB),$(HANDOFF_ABSTRACT_SDC),$(HANDOFF_LIBS_slow),views_slow,$(HANDOFF_SLOW))

$(HANDOFF_TOP)_%.lib: $(HANDOFF_WORK)/views.hash
	$(call handoff_session,$*,lib,$(HANDOFF_ODB),$(HANDOFF_ABSTRACT_SDC),$(HANDOFF_LIBS_$*),views_$*,$@)

ifneq ($(HANDOFF_TILE),)
$(HANDOFF_LOWER) &: $(HANDOFF_WORK)/tile.hash
	$(call handoff_session,slow,verilog spef,$(HANDOFF_TILE_ODB),$(HANDOFF_TILE_SDC),$(call handoff_cells,SS),views_tile,$(HANDOFF_LOWER))
endif

# ============================================================================
# Constraints
# ============================================================================

# Each mode is written from a session on the routed database and then read
# on the written netlist and SPEF, where it must give the same slacks. That
# session also reads the timing models back.
$(HANDOFF_DIR)/sdc/%.sdc: $(HANDOFF_WORK)/sdc.hash $(HANDOFF_TOP).v $(HANDOFF_TOP).spef $(HANDOFF_LIBERTY)
	@mkdir -p $(@D)
	@echo "handoff: sdc $*"
	@start=$$(date +%s); \
	HANDOFF_MODE=$* HANDOFF_CORNER=slow HANDOFF_DESIGN=$(HANDOFF_DESIGN) HANDOFF_ODB=$(HANDOFF_ODB) \
	HANDOFF_LIBS="$(HANDOFF_LIBS_slow)" HANDOFF_SPEF=$(HANDOFF_TOP).spef \
	HANDOFF_MODE_SDC=$(HANDOFF_SDC_DIR)/$*.sdc HANDOFF_OUT=$@ HANDOFF_WORK=$(HANDOFF_WORK) \
	  $(HANDOFF_OPENROAD) flow/trg_top/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/sdc_$*.log; rm -f $@; exit 1; }; \
	HANDOFF_MODE=$* HANDOFF_DESIGN=$(HANDOFF_DESIGN) HANDOFF_LIBS="$(HANDOFF_LIBS_slow)" \
	HANDOFF_NETLIST=$(HANDOFF_TOP).v HANDOFF_SPEF=$(HANDOFF_TOP).spef HANDOFF_SDC_FILE=$@ \
	HANDOFF_SLACK=$(HANDOFF_WORK)/$*.slack HANDOFF_LIBERTY="$(HANDOFF_LIBERTY)" \
	  $(HANDOFF_STA) flow/trg_top/handoff_check.tcl > $(HANDOFF_WORK)/check_$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/check_$*.log; rm -f $@; exit 1; }; \
	echo "handoff: sdc $* took $$(($$(date +%s) - start)) s"

# ============================================================================
# Port timing of the timing models
# ============================================================================

# The slow and fast models against the sign-off run of the same database:
# its netlist and parasitics, read with the libraries that the models were
# written from (the tile's Liberty views, not its netlist), and its mode SDCs
# with their budgets, reference pins, drivers and loads
HANDOFF_SIGNOFF_RUN       ?= build/signoff/$(HANDOFF_DESIGN)
HANDOFF_SIGNOFF_CONFIG    ?= signoff/$(HANDOFF_DESIGN).toml
HANDOFF_SIGNOFF_SDCS      ?= $(HANDOFF_MODES:%=$(HANDOFF_SDC_DIR)/%.sdc) $(HANDOFF_SDC_DIR)/clocks_ports.sdc
HANDOFF_SIGNOFF_NETLIST   ?= $(HANDOFF_SIGNOFF_RUN)/layout/final.v
HANDOFF_SIGNOFF_SPEF_slow ?= $(HANDOFF_SIGNOFF_RUN)/parasitics/SS.spef
HANDOFF_SIGNOFF_SPEF_fast ?= $(HANDOFF_SIGNOFF_RUN)/parasitics/FF.spef

# A few ports of each interface. probe_in[251] and scan_in[5] carry the
# most pin load of their buses (23.6 and 22.4 fF on R22's top), where the
# driver's share of the difference is largest.
HANDOFF_TIMING_PORTS_func       ?= probe_in[0] probe_in[251] probe_in[700] probe_in[1023] \
                                   cfg_req_valid cfg_req_data[0] cfg_req_data[31] cfg_req_ready \
                                   cfg_rsp_ready cfg_rsp_valid cfg_rsp_data[0] cfg_rsp_data[31] \
                                   trig_out tap_tms tap_tdi tap_tdo
HANDOFF_TIMING_PORTS_scan_shift ?= scan_in[0] scan_in[5] scan_in[17] scan_in[35] \
                                   scan_out[0] scan_out[17] scan_out[35]

# The models have no driving cell, so their arcs hold the port and clock
# pins at zero slew, where sign-off drives every input with BUFx4. On R22's
# top that put the two apart by up to 25.6 ps at SS (probe_in[251] with
# 23.6 fF of pin load) and 10.8 ps at FF. Models written with the tile's view
# of the other corner differed by up to 49.7 ps at SS and 42.5 ps at FF, and
# one without parasitics by 197 ps.
HANDOFF_TIMING_TOLERANCE_slow ?= 30
HANDOFF_TIMING_TOLERANCE_fast ?= 15

$(HANDOFF_WORK)/liberty_timing.txt: $(HANDOFF_TOP)_slow.lib $(HANDOFF_TOP)_fast.lib $(HANDOFF_SIGNOFF_NETLIST) \
  $(HANDOFF_SIGNOFF_SPEF_slow) $(HANDOFF_SIGNOFF_SPEF_fast) $(HANDOFF_SIGNOFF_CONFIG) $(HANDOFF_SIGNOFF_SDCS) \
  $(HANDOFF_SIGNOFF_SDC) $(filter-out $(HANDOFF_PLATFORM)/lib/NLDM/asap7sc7p5t_%,$(HANDOFF_LIBS_slow) $(HANDOFF_LIBS_fast)) \
  scripts/check_liberty_timing.py scripts/liberty_timing.tcl
	@mkdir -p $(@D)
	$(HANDOFF_PYTHON) scripts/check_liberty_timing.py --design $(HANDOFF_DESIGN) --config $(HANDOFF_SIGNOFF_CONFIG) \
	  --netlist $(HANDOFF_SIGNOFF_NETLIST) \
	  --corner slow $(HANDOFF_TOP)_slow.lib $(HANDOFF_SIGNOFF_SPEF_slow) "$(HANDOFF_LIBS_slow)" \
	  --corner fast $(HANDOFF_TOP)_fast.lib $(HANDOFF_SIGNOFF_SPEF_fast) "$(HANDOFF_LIBS_fast)" \
	  --tolerance slow $(HANDOFF_TIMING_TOLERANCE_slow) --tolerance fast $(HANDOFF_TIMING_TOLERANCE_fast) \
	  --ports func "$(HANDOFF_TIMING_PORTS_func)" --ports scan_shift "$(HANDOFF_TIMING_PORTS_scan_shift)" \
	  --work $(HANDOFF_WORK)/liberty_timing --threads $(HANDOFF_THREADS) > $@.new \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	@tail -n 2 $@

# ============================================================================
# Scan chain definitions
# ============================================================================

HANDOFF_CHANNELS      ?= 36
HANDOFF_TILE_CHANNELS ?= 4

.PHONY: handoff-chains
handoff-chains: $(HANDOFF_CHAINS)

# $(1) database, $(2) channel count, $(3) definitions of the blocks inside,
# $(4) output, $(5) log name
define handoff_chains
	@mkdir -p $(HANDOFF_WORK)
	@echo "handoff: $(5)"
	@CHAIN_ODB=$(1) CHAIN_CHANNELS=$(2) CHAIN_BLOCK_DEFS="$(3)" CHAIN_DEFS=$(4) \
	  $(HANDOFF_OPENROAD) scripts/chain_defs.tcl > $(HANDOFF_WORK)/$(5).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/$(5).log; rm -f $(4); exit 1; }
	@tail -n 1 $(HANDOFF_WORK)/$(5).log
endef

# The top's channels 0 to 31 run through the tiles, so the top's file is
# written from the tile's.
ifneq ($(HANDOFF_TILE),)
$(HANDOFF_DIR)/$(HANDOFF_TILE)_chains.txt: $(HANDOFF_WORK)/chains.hash
	$(call handoff_chains,$(HANDOFF_TILE_ODB),$(HANDOFF_TILE_CHANNELS),,$@,chains_tile)
endif

$(HANDOFF_TOP)_chains.txt: $(HANDOFF_WORK)/chains.hash $(if $(HANDOFF_TILE),$(HANDOFF_DIR)/$(HANDOFF_TILE)_chains.txt)
	$(call handoff_chains,$(HANDOFF_ODB),$(HANDOFF_CHANNELS),$(filter %_chains.txt,$^),$@,chains_top)

# ============================================================================
# Manifest
# ============================================================================

# Views by name within the folder, sources by path from it, so that
# 'sha256sum -c MANIFEST' in the folder checks both. The manifest is written
# again on every call, so that it names the commit of the checkout.
$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_VIEWS) $(HANDOFF_WORK)/lef_gds.txt $(HANDOFF_WORK)/liberty_timing.txt FORCE
	@sources=$$(realpath -s --relative-to=$(HANDOFF_DIR) --relative-base=$(CURDIR) $(HANDOFF_SOURCES)) || exit 1; \
	commit=$$(git rev-parse HEAD 2>/dev/null) || commit=unknown; \
	if [ -n "$$(git status --porcelain --untracked-files=no 2>/dev/null)" ]; then commit="$$commit, with uncommitted changes"; fi; \
	( \
	  echo "# $(HANDOFF_DESIGN) hand-off views, SHA-256"; \
	  echo "# Checkout at commit $$commit"; \
	  echo "# Parasitics come from the platform's one RC rule file, so each level has one SPEF for every corner."; \
	  echo "# $(HANDOFF_LIB_NOTE)."; \
	  $(if $(HANDOFF_GDS_ABSTRACT),echo "# $(HANDOFF_GDS_ABSTRACT) has no GDS on the build machine and stays an empty cell in $(HANDOFF_DESIGN).gds.";) \
	  cd $(HANDOFF_DIR) && sha256sum $(HANDOFF_VIEWS:$(HANDOFF_DIR)/%=%) && \
	  echo "# Sources" && sha256sum $$sources \
	) > $@.new || { rm -f $@.new; exit 1; }
	mv $@.new $@
	@cat $@

handoff-clean:
	rm -rf $(HANDOFF_DIR)

.DEFAULT_GOAL := $(handoff_goal)

endif
