# SHIBATA-IQR node: synthesis, tile layout and checks

SHELL := bash
.SHELLFLAGS := -euo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SUFFIXES:
MAKEFLAGS += --no-builtin-rules

THREADS := 4
BUILD := build
SIGNOFF_HOME := /opt/signoff
EQUIV_WALL_S := 1800

# Sign-off runs on its own cores. SIGNOFF_FLAGS=--record writes the run's
# figures to runs/signoff.csv.
SIGNOFF_THREADS := 8
SIGNOFF_FLAGS :=

# kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
VT := RVT LVT SLVT
MAX_SLVT_PCT := 32
LIB_GROUPS := AO INVBUF OA SEQ SIMPLE
LIB_FILES := $(foreach vt,$(VT),$(foreach group,$(LIB_GROUPS),\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt:VT=)_1x_220121a.lef)
SRAM_LEF := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
SRAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Flops without a scan twin, falling-edge and asynchronous flops, latches and
# the smallest cells are barred. SDFH* comes in by the scan swap.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL* ICGx*DC*
# The kit's hold cells fall under *xp* too. Hold repair alone may use them,
# because they give more delay for their area than the BUFx2 and BUFx4 that
# it strings otherwise.
HOLD_CELLS := HB*xp67_ASAP7*
CLOCK_GATE := ICGx1_ASAP7_75t_R
CLOCK_GATE_MIN_BITS := 8

export PLATFORM_DIR LEF_FILES LIB_FILES DONT_USE HOLD_CELLS THREADS

# sources, from each level's design description
design_key = $(shell python3 -c 'import json, os, sys; design = json.load(open(sys.argv[1])) if os.path.exists(sys.argv[1]) else {}; print(" ".join(design.get(sys.argv[2]) or []))' $(1) $(2))
not_models = $(filter-out rtl/model/%,$(1))

# A bad-input case, as one recipe line: $(call must_fail,NAME,COMMAND,LOG,REPORT,PATTERN).
# COMMAND must exit non-zero and leave a line matching PATTERN in REPORT.
# Its output goes to LOG, printed only when the case does not fail so; the
# case prints the matching line. A PATTERN with a comma is passed in a variable.
must_fail = if $(2) > $(3) 2>&1; then cat $(3); echo "$(1): the check passed"; exit 1; fi; \
	grep -q "$(5)" $(4) || { cat $(3); echo "$(1): the check failed, but not on \"$(5)\""; exit 1; }; \
	echo "$(1): failed as it must: $$(grep -m1 "$(5)" $(4))"

iqr_tile_FLOW := flow/tile
# Until a level has its design description, its sources are taken from rtl/.
iqr_tile_RTL := $(call not_models,$(call design_key,designs/iqr_tile.json,files))
iqr_tile_INCLUDES := $(call design_key,designs/iqr_tile.json,inc)
ifeq ($(wildcard designs/iqr_tile.json),)
iqr_tile_RTL := rtl/common/clock_gate.sv $(wildcard rtl/tile/*.sv)
endif
iqr_tile_SDC := constraints/iqr_tile.func.sdc
iqr_tile_CLOCKS := clk
iqr_tile_SCAN_OUTPUTS := scan_out
iqr_tile_EQUIV_CONSTANTS := scan_en=0

# The node is synthesized with its tiles as black boxes, since they are
# hardened apart, and the SRAMs as macros from their timing views.
iqr_node_RTL := $(call not_models,$(call design_key,designs/iqr_node.json,files))
iqr_node_INCLUDES := $(call design_key,designs/iqr_node.json,inc)
ifeq ($(wildcard designs/iqr_node.json),)
iqr_node_RTL := $(wildcard rtl/common/*.sv rtl/tile/*.sv rtl/node/*.sv)
iqr_node_INCLUDES := rtl/node
endif
iqr_node_BLACKBOXES := iqr_tile
iqr_node_MACRO_LEFS := $(SRAM_LEF)
iqr_node_MACRO_LIBS := $(SRAM_LIB)
iqr_node_SDC := constraints/iqr_node.func.sdc
iqr_node_CLOCKS := clk pclk
iqr_node_SCAN_OUTPUTS := scan_out
iqr_node_EQUIV_CONSTANTS := scan_en=0

include tools/tools.mk
include tools/eco.mk

# Each stage depends on a stamp that holds the hashes of its inputs and its
# settings. The stamp is rewritten only when they change, so a stage reruns
# on new content and never on a new date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(2); echo '$(strip $(3))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

.PHONY: FORCE
FORCE:

# synthesis
SYNTH_SETTINGS = $(LIB_FILES) | $(LEF_FILES) | $(DONT_USE) | $(CLOCK_GATE) $(CLOCK_GATE_MIN_BITS) | $(SYNTH_EFFORT)

$(BUILD)/%/synth.hash: FORCE
	$(call stamp,$@,$($*_RTL) $(foreach dir,$($*_INCLUDES),$(wildcard $(dir)/*.svh)) $($*_SDC) tools/synth.tcl tools/tools.mk,$(SYNTH_SETTINGS) $($*_BLACKBOXES) $($*_MACRO_LIBS) $($*_SYNTH_FIGURES))

$(BUILD)/%/synth.v: $(BUILD)/%/synth.hash
	$(call synthesize,$*)
	@python3 scripts/cell_counts.py --max-slvt $(MAX_SLVT_PCT) $(BUILD)/$*/synth.v $(LEF_FILES) $($*_MACRO_LEFS) | tee $(BUILD)/$*/synth_counts.txt

# tile layout
TILE := $(BUILD)/iqr_tile
TILE_COMMON := flow/common/setup.tcl flow/common/checks.tcl flow/common/report.tcl flow/common/gap.tcl flow/common/pins.tcl flow/common/spares.tcl \
	flow/common/scan.tcl flow/tile/config.mk $(iqr_tile_SDC) tools/tools.mk $(REPAIR_SETTINGS_TCL)

$(TILE)/floorplan.hash: $(TILE)/synth.v FORCE
	$(call stamp,$@,$< $(TILE_COMMON) flow/tile/floorplan.tcl flow/tile/pins.tcl)
$(TILE)/floorplan.odb: $(TILE)/floorplan.hash
	$(call layout,iqr_tile,flow/tile/floorplan.tcl,floorplan)

$(TILE)/pdn.hash: $(TILE)/floorplan.odb FORCE
	$(call stamp,$@,$< $(TILE_COMMON) flow/tile/pdn.tcl)
$(TILE)/pdn.odb: $(TILE)/pdn.hash
	$(call layout,iqr_tile,flow/tile/pdn.tcl,pdn)

$(TILE)/placed.hash: $(TILE)/pdn.odb FORCE
	$(call stamp,$@,$< $(TILE_COMMON) flow/tile/place.tcl)
$(TILE)/placed.odb: $(TILE)/placed.hash
	$(call layout,iqr_tile,flow/tile/place.tcl,placed)

$(TILE)/placed.def $(TILE)/placed.v: $(TILE)/placed.odb ;

include flow/tile/tile.mk

$(TILE)/congestion.hash: $(TILE)/placed.odb FORCE
	$(call stamp,$@,$< flow/common/setup.tcl flow/common/congestion.tcl flow/tile/config.mk)
$(TILE)/placed_congestion.txt: $(TILE)/congestion.hash
	$(call layout,iqr_tile,flow/common/congestion.tcl,placed,_congestion)
	@grep -E "$(CONGESTION_LINES)" $(TILE)/placed_congestion.log | tee $@

# equivalence of the placed, scan-stitched netlist with the RTL
$(TILE)/equiv.hash: $(TILE)/placed.v FORCE
	$(call stamp,$@,$< $(iqr_tile_RTL) tools/tools.mk tools/hooks/equiv_job.py,$(iqr_tile_EQUIV_CONSTANTS) $(EQUIV_WALL_S))
$(TILE)/equiv.pass: $(TILE)/equiv.hash
	$(call prove,iqr_tile,$(TILE)/placed.v)
	touch $@

# picture of the placed tile
$(TILE)/picture.hash: $(TILE)/placed.def FORCE
	$(call stamp,$@,$< flow/common/picture.tcl)
$(TILE)/placed.png: $(TILE)/picture.hash
	DEF=$(TILE)/placed.def IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/common/picture.tcl \
		> $(TILE)/picture.log 2>&1 || { tail -20 $(TILE)/picture.log; exit 1; }

# sign-off of constraints and taps before routing
$(BUILD)/early/iqr_tile.hash: $(TILE)/placed.def FORCE
	$(call stamp,$@,$< $(wildcard constraints/iqr_tile.*.sdc) signoff/iqr_tile.toml signoff/iqr_tile.limits.toml)
$(BUILD)/early/iqr_tile.pass: $(BUILD)/early/iqr_tile.hash
	signoff run signoff/iqr_tile.toml -j $(THREADS) --early $(TILE)/placed.def --out $(BUILD)/early/iqr_tile
	touch $@

$(BUILD)/early/iqr_node.hash: $(BUILD)/iqr_node/synth.v FORCE
	$(call stamp,$@,$< $(wildcard constraints/iqr_node.*.sdc) signoff/iqr_node.toml signoff/iqr_node.limits.toml)
$(BUILD)/early/iqr_node.pass: $(BUILD)/early/iqr_node.hash
	signoff run signoff/iqr_node.toml -j $(THREADS) --early $(BUILD)/iqr_node/synth.v --out $(BUILD)/early/iqr_node
	touch $@

include flow/node/node.mk
include scripts/spares.mk
include scripts/checks.mk
include scripts/lockstep.mk
include scripts/account.mk
include scripts/views.mk
include eco/scripts.mk

# equivalence of the routed node with its own synthesized netlist
# Against the RTL the checker gave no answer within 30 minutes, so the node's
# comparison with its RTL is left to sign-off's rtl check.
$(NODE)/equiv.hash: $(NODE)/final.v $(NODE)/synth.v FORCE
	$(call stamp,$@,$(NODE)/final.v $(NODE)/synth.v tools/tools.mk tools/hooks/equiv_job.py,\
		$(iqr_node_CLOCKS) $(iqr_node_EQUIV_CONSTANTS) $(EQUIV_WALL_S))
$(NODE)/equiv.pass: $(NODE)/equiv.hash
	$(call prove_netlists,iqr_node,$(NODE)/synth.v,$(NODE)/final.v)
	touch $@

.PHONY: all synth tile-synth node-synth tile-floorplan tile-pdn tile-place tile-equiv node-equiv tile-picture \
	early check-floorplan check-node-floorplan slvt-share model-tests design-checks ci clean signoff signoff-scripts

all: tile-place tile-equiv node-synth

# The node's levels check reads the tile's report, so the two run in turn.
# Every step runs even after a failure, and the failures are listed at the end.
signoff:
	@failed=""; for target in tile-signoff node-signoff node-equiv handoff signoff-scripts; do \
		$(MAKE) $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi

# the project's own checks of both routed levels
ROUTED_CHECKS := $(BUILD)/checks/routed
signoff-scripts:
	@failed=""; for target in flat-timing check-floorplan check-node-floorplan slvt-share cell-account \
			check-timing-views check-timing-views-bad check-abstract check-abstract-bad check-flat-timing-bad \
			check-spares check-spares-bad check-spares-dont-touch check-spares-dont-touch-bad compare-lef compare-lef-bad \
			lockstep lockstep-bad eco-scripts eco-scripts-bad; do \
		$(MAKE) $$target || failed="$$failed $$target"; done; \
	$(MAKE) -k netlist-checks CHECKS=$(ROUTED_CHECKS) TILE_CHECK_NETLIST=$(TILE)/final.v \
		NODE_CHECK_NETLIST=$(NODE)/final.v || failed="$$failed netlist-checks"; \
	if [ -n "$$failed" ]; then echo "signoff-scripts: failed:$$failed"; exit 1; fi

synth: tile-synth node-synth
tile-synth: $(TILE)/synth.v
node-synth: $(BUILD)/iqr_node/synth.v
tile-floorplan: $(TILE)/floorplan.odb
tile-pdn: $(TILE)/pdn.odb
tile-place: $(TILE)/placed.odb $(TILE)/placed_congestion.txt
tile-equiv: $(TILE)/equiv.pass
node-equiv: $(NODE)/equiv.pass
tile-picture: $(TILE)/placed.png
early: $(BUILD)/early/iqr_tile.pass $(BUILD)/early/iqr_node.pass

check-floorplan: $(TILE)/placed.def
	python3 scripts/check_floorplan.py tile --def $< --settings $(iqr_tile_FLOW)/config.mk \
		--synth $(TILE)/synth.v --lef $(LEF_FILES)

check-node-floorplan: $(BUILD)/iqr_node/final.def $(TILE_LEF)
	python3 scripts/check_floorplan.py node --def $< --settings $(iqr_node_FLOW)/config.mk \
		--lef $(LEF_FILES) $(SRAM_LEF) $(TILE_LEF)

# SLVT share of the routed tile, the routed top, and the node with its tiles
slvt-share: $(TILE)/final.v $(BUILD)/iqr_node/final.v $(TILE_LEF)
	python3 scripts/cell_counts.py --max-slvt $(MAX_SLVT_PCT) $(TILE)/final.v $(LEF_FILES)
	python3 scripts/cell_counts.py --max-slvt $(MAX_SLVT_PCT) $(BUILD)/iqr_node/final.v $(LEF_FILES) $(SRAM_LEF) $(TILE_LEF)
	python3 scripts/cell_counts.py --max-slvt $(MAX_SLVT_PCT) $(BUILD)/iqr_node/final.v $(LEF_FILES) $(SRAM_LEF) $(TILE_LEF) \
		--block iqr_tile=$(TILE)/final.v | tail -1

model-tests:
	python3 -m pytest -q model

# RTL, bench, coverage and mutants of both levels, each in its own folder
CHECK_THREADS := 8
design-checks:
	signoff run signoff/iqr_tile.toml --only lock,design,bench,coverage,mutants -j $(CHECK_THREADS) --out $(BUILD)/ci/iqr_tile
	signoff run signoff/iqr_node.toml --only lock,design,bench,coverage,mutants -j $(CHECK_THREADS) --out $(BUILD)/ci/iqr_node

ci:
	$(MAKE) model-tests
	$(MAKE) design-checks
	$(MAKE) tile-place
	$(MAKE) tile-equiv
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-tile-spares-placed
	$(MAKE) tile-scan-sim
	$(MAKE) tile-xcheck
	$(MAKE) lockstep
	$(MAKE) lockstep-bad
	$(MAKE) eco-scripts
	$(MAKE) eco-scripts-bad

clean:
	rm -rf $(TILE) $(BUILD)/iqr_node $(BUILD)/early
