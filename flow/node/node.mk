# Node layout rules, included by the Makefile after the tile's

NODE := $(BUILD)/iqr_node
iqr_node_FLOW := flow/node

# The tile's abstract and its timing view at the slow corner
TILE_LEF ?= $(TILE)/iqr_tile.lef
TILE_LIB ?= $(TILE)/iqr_tile_ss.lib
TILE_FAST_LIB ?= $(subst _ss.lib,_ff.lib,$(TILE_LIB))

NODE_VIEWS := $(SRAM_LEF) $(SRAM_LIB) $(TILE_LEF) $(TILE_LIB)
NODE_COMMON := flow/common/setup.tcl flow/common/checks.tcl flow/common/report.tcl flow/common/gap.tcl flow/common/pins.tcl flow/common/spares.tcl \
	flow/common/scan.tcl flow/node/config.mk $(wildcard constraints/iqr_node.*.sdc) tools/tools.mk $(REPAIR_SETTINGS_TCL) $(NODE_VIEWS)
NODE_STAGES := $(NODE)/floorplan.odb $(NODE)/pdn.odb $(NODE)/placed.odb

# The stamps hash the tile's views, so the views must be made first.
$(foreach stage,floorplan pdn placed cts routed eco,$(NODE)/$(stage).hash): $(TILE_LEF) $(TILE_LIB) $(TILE_FAST_LIB)

# Only the layout stages read the macros' views; private keeps them out of
# synthesis, which sees the tile as a black box.
$(NODE_STAGES): private LEF_FILES += $(SRAM_LEF) $(TILE_LEF)
$(NODE_STAGES): private LIB_FILES += $(SRAM_LIB) $(TILE_LIB)

$(NODE)/floorplan.hash: $(NODE)/synth.v FORCE
	$(call stamp,$@,$< $(NODE_COMMON) flow/node/floorplan.tcl flow/node/pins.tcl)
$(NODE)/floorplan.odb: $(NODE)/floorplan.hash
	$(call layout,iqr_node,flow/node/floorplan.tcl,floorplan)

$(NODE)/pdn.hash: $(NODE)/floorplan.odb FORCE
	$(call stamp,$@,$< $(NODE_COMMON) flow/node/pdn.tcl)
$(NODE)/pdn.odb: $(NODE)/pdn.hash
	$(call layout,iqr_node,flow/node/pdn.tcl,pdn)

$(NODE)/placed.hash: $(NODE)/pdn.odb FORCE
	$(call stamp,$@,$< $(NODE_COMMON) flow/node/place.tcl flow/node/scan.tcl flow/node/tile_nets.tcl)
$(NODE)/placed.odb: $(NODE)/placed.hash
	$(call layout,iqr_node,flow/node/place.tcl,placed)

$(NODE)/placed.def $(NODE)/placed.v: $(NODE)/placed.odb ;

# clock tree, with hold repair at the fast corner as well
$(NODE)/cts.hash: $(NODE)/placed.odb FORCE
	$(call stamp,$@,$< $(NODE_COMMON) flow/node/cts.tcl flow/node/tile_nets.tcl flow/node/clock_arrivals.tcl $(NET_LAYERS_TCL),$(CTS_ARGS) $(FAST_LIB_FILES) $(HOLD_CELLS))
$(NODE)/cts.odb: $(NODE)/cts.hash
	$(call layout,iqr_node,flow/node/cts.tcl,cts)
$(NODE)/cts.odb: private LIB_FILES += $(SRAM_LIB) $(TILE_LIB)
$(NODE)/cts.odb: private LEF_FILES += $(SRAM_LEF) $(TILE_LEF)
$(NODE)/cts.odb: private FAST_LIB_FILES += $(SRAM_LIB) $(TILE_FAST_LIB)
$(NODE)/cts.def: $(NODE)/cts.odb ;

# routing and fill, with repair at SS and FF
$(NODE)/routed.hash: $(NODE)/cts.odb FORCE
	$(call stamp,$@,$< $(NODE_COMMON) flow/node/route.tcl flow/node/tile_nets.tcl flow/node/clock_arrivals.tcl \
		$(NET_LAYERS_TCL),$(FAST_LIB_FILES) $(HOLD_CELLS))
$(NODE)/routed.odb: $(NODE)/routed.hash
	$(call layout,iqr_node,flow/node/route.tcl,routed)
$(NODE)/routed.odb: private LIB_FILES += $(SRAM_LIB) $(TILE_LIB)
$(NODE)/routed.odb: private LEF_FILES += $(SRAM_LEF) $(TILE_LEF)
$(NODE)/routed.odb: private FAST_LIB_FILES += $(SRAM_LIB) $(TILE_FAST_LIB)
$(NODE)/routed.def $(NODE)/routed.v $(NODE)/routed.spef: $(NODE)/routed.odb ;

# ECO on the routed database, and what it changed
# The tile's early clock behind its stall and broadcast pins at FF, and its
# minimum input delay on them
TILE_INPUTS := $(TILE)/iqr_tile_ff_inputs.txt
TILE_MIN_INPUT_DELAY := $(shell sed -n 's/^set_input_delay .* -min \([0-9.]*\) \[get_ports stall\]$$/\1/p' \
	constraints/iqr_tile.func.sdc)
$(NODE)/final.odb: export TILE_INPUTS_FILE = $(TILE_INPUTS)
$(NODE)/final.odb: export TILE_MIN_INPUT_DELAY_PS = $(TILE_MIN_INPUT_DELAY)

$(NODE)/eco.hash: $(NODE)/routed.odb $(TILE_INPUTS) FORCE
	$(call stamp,$@,$< $(NODE)/routed.spef $(NODE_COMMON) flow/common/eco.tcl flow/node/eco.tcl flow/node/eco_constraints.tcl flow/node/tile_nets.tcl \
		$(NET_LAYERS_TCL) scripts/eco_changes.py $(TILE_INPUTS),$(FAST_LIB_FILES) $(HOLD_CELLS) $(TILE_MIN_INPUT_DELAY))
$(NODE)/final.odb: $(NODE)/eco.hash
	$(call layout,iqr_node,flow/node/eco.tcl,eco)
	python3 scripts/eco_changes.py --level iqr_node --before $(NODE)/routed.def --after $(NODE)/final.def \
		--timing $(NODE)/eco_timing.txt --out $(NODE)/eco_report.txt
$(NODE)/final.odb: private LIB_FILES += $(SRAM_LIB) $(TILE_LIB)
$(NODE)/final.odb: private LEF_FILES += $(SRAM_LEF) $(TILE_LEF)
$(NODE)/final.odb: private FAST_LIB_FILES += $(SRAM_LIB) $(TILE_FAST_LIB)
$(NODE)/final.def $(NODE)/final.v $(NODE)/final.spef $(NODE)/eco_report.txt: $(NODE)/final.odb ;

# GDS with the tiles' own layout. The kit has no layout of the SRAM, so
# its cell stays empty. The reader looks for relative LEF paths beside the
# DEF, so the tile's views are given by their full paths.
$(NODE)/gds.hash: $(NODE)/final.def $(TILE)/iqr_tile.gds FORCE
	$(call stamp,$@,$< scripts/def_to_gds.py flow/node/merge_cells.py $(CELL_GDS) $(TILE)/iqr_tile.gds $(PLATFORM_DIR)/KLayout/asap7.lyt)
$(NODE)/iqr_node.gds: $(NODE)/gds.hash
	$(GDS_PYTHON) scripts/def_to_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(LEF_FILES) $(SRAM_LEF) $(abspath $(TILE_LEF)) --cells $(CELL_GDS) $(abspath $(TILE)/iqr_tile.gds) \
		--allow-empty fakeram_256x128 --top iqr_node $(NODE)/final.def $@ > $(NODE)/gds.log 2>&1 \
		|| { tail -20 $(NODE)/gds.log; exit 1; }
	$(GDS_PYTHON) flow/node/merge_cells.py $@ >> $(NODE)/gds.log 2>&1 || { tail -5 $(NODE)/gds.log; exit 1; }
	@tail -2 $(NODE)/gds.log

$(NODE)/placed_congestion.txt: $(NODE)/placed.odb flow/common/congestion.tcl
	$(call layout,iqr_node,flow/common/congestion.tcl,placed,_congestion)
	@grep -E "$(CONGESTION_LINES)" $(NODE)/placed_congestion.log | tee $@
$(NODE)/placed_congestion.txt: private LIB_FILES += $(SRAM_LIB) $(TILE_LIB)

# static drop at the bumps, typical corner, with each tile drawing the power
# that the tile's sign-off measured
TILE_REPORT := $(BUILD)/signoff/iqr_tile/report.json
$(NODE)/placed_ir.txt: $(NODE)/placed.odb flow/node/ir.tcl $(TILE_REPORT)
	$(call layout,iqr_node,flow/node/ir.tcl,placed,_ir)
	@grep "^ir:" $(NODE)/placed_ir.log | tee $@
$(NODE)/placed_ir.txt: private LIB_FILES += $(SRAM_LIB) $(TILE_LIB)
$(NODE)/placed_ir.txt: export TILE_POWER_MW = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' $(TILE_REPORT) 2>/dev/null || echo missing)

# sign-off of constraints and taps on the placed node
$(NODE)/early.pass: $(NODE)/placed.def $(wildcard constraints/iqr_node.*.sdc) signoff/iqr_node.toml signoff/iqr_node.limits.toml
	signoff run signoff/iqr_node.toml -j $(THREADS) --early $< --out $(BUILD)/signoff/iqr_node_early
	touch $@

# Picture of the placed node for the run records. The power grid would
# cover everything, so the picture is drawn from a copy of the DEF without it.
PICTURE_RESOLUTION := 0.6
$(NODE)/placed.png: $(NODE)/placed.def flow/node/picture.tcl
	sed '/^SPECIALNETS/,/^END SPECIALNETS/d' $< > $(NODE)/placed_cells.def
	DEF=$(NODE)/placed_cells.def IMAGE=$@ PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit flow/node/picture.tcl > $(NODE)/picture.log 2>&1 || { tail -20 $(NODE)/picture.log; exit 1; }
$(NODE)/placed.png: private LEF_FILES += $(SRAM_LEF) $(TILE_LEF)

# picture of the routed node for runs/, kept under 200 kB
$(NODE)/routed_picture.hash: $(NODE)/final.def FORCE
	$(call stamp,$@,$< flow/node/picture.tcl scripts/png_palette.py)
runs/iqr_node.png: $(NODE)/routed_picture.hash
	sed '/^SPECIALNETS/,/^END SPECIALNETS/d' $(NODE)/final.def > $(NODE)/routed_cells.def
	DEF=$(NODE)/routed_cells.def IMAGE=$(NODE)/routed.png PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/node/picture.tcl > $(NODE)/routed_picture.log 2>&1 \
		|| { tail -20 $(NODE)/routed_picture.log; exit 1; }
	python3 scripts/png_palette.py --max-bytes 200000 --comment "generated by make node-routed-picture" \
		$(NODE)/routed.png $@
runs/iqr_node.png: private LEF_FILES += $(SRAM_LEF) $(TILE_LEF)

# sign-off of the routed node, after the tile's own
node-signoff: $(NODE)/synth.v $(NODE)/final.def $(NODE)/iqr_node.gds $(TILE_VIEWS)
	signoff run signoff/iqr_node.toml --out $(BUILD)/signoff/iqr_node -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

.PHONY: node-floorplan node-pdn node-place node-cts node-route node-eco node-gds node-ir node-early node-picture \
	node-routed-picture node-signoff
node-floorplan: $(NODE)/floorplan.odb
node-pdn: $(NODE)/pdn.odb
node-place: $(NODE)/placed.odb $(NODE)/placed_congestion.txt
node-cts: $(NODE)/cts.odb
node-ir: $(NODE)/placed_ir.txt
node-early: $(NODE)/early.pass
node-picture: $(NODE)/placed.png
node-route: $(NODE)/routed.odb
node-eco: $(NODE)/final.odb
node-gds: $(NODE)/iqr_node.gds
node-routed-picture: runs/iqr_node.png

# Flat timing of the routed node with each tile's netlist and parasitics, a
# session for each corner and mode, and the clock arrivals of both levels.
# FLAT_NODE names the node's layout folder, and the logs go beside its files.
FLAT := $(BUILD)/checks/flat
FLAT_NODE := $(NODE)
FLAT_RUNS := ss_func ff_func ss_shift ff_shift
# Parasitics are sign-off's own extraction of each level, one file a corner,
# so that flat timing and each level's sign-off read the same wires. The
# router's extraction read 7.4 ps worse on release 1.3's worst flat path.
# Sign-off's node extraction writes no net for the 20 unread APB inputs,
# which the netlist leaves open, and the timer then reports their pins as
# not found; a copy gives each an empty net, as the router's extraction does.
FLAT_EXTRACTION := $(BUILD)/signoff
flat_spef = $(FLAT_EXTRACTION)/$(1)/parasitics/$(2).spef
FLAT_NODE_SPEF = $(FLAT)/iqr_node_$(1).spef
FLAT_INPUTS := $(FLAT_NODE)/final.v $(TILE)/final.v \
	$(foreach corner,SS FF,$(call flat_spef,iqr_tile,$(corner)) $(call FLAT_NODE_SPEF,$(corner)))

$(FLAT)/iqr_node_%.spef: $(FLAT_EXTRACTION)/iqr_node/parasitics/%.spef $(FLAT_NODE)/final.v scripts/spef_open_ports.py
	@mkdir -p $(@D)
	python3 scripts/spef_open_ports.py --netlist $(FLAT_NODE)/final.v --module iqr_node --spef $< --out $@
FLAT_LEFS := $(LEF_FILES) $(SRAM_LEF)
CLOCK_INSERTION := $(shell sed -n 's/^export CLOCK_INSERTION = *//p' flow/node/config.mk)
INSERTION_TOLERANCE := 10
MAX_SKEW := 100

$(FLAT)/inputs.hash: $(FLAT_INPUTS) FORCE
	$(call stamp,$@,$(FLAT_INPUTS) flow/node/flat_timing.tcl flow/node/clock_arrivals.tcl \
		$(wildcard constraints/iqr_node.*.sdc) $(SRAM_LIB),$(LIB_FILES) $(FAST_LIB_FILES))
$(FLAT)/%.txt: $(FLAT)/inputs.hash
	$(call layout,$(notdir $(FLAT_NODE)),flow/node/flat_timing.tcl,flat,_$*)
$(FLAT)/%.txt: export TIMING_CORNER = $(word 1,$(subst _, ,$*))
$(FLAT)/%.txt: export TIMING_MODE = $(word 2,$(subst _, ,$*))
$(FLAT)/%.txt: export TIMING_REPORT = $@
$(FLAT)/%.txt: export TIMING_SDC = constraints/iqr_node.$(word 2,$(subst _, ,$*)).sdc
$(FLAT)/%.txt: export TIMING_LEFS = $(FLAT_LEFS)
$(FLAT)/%.txt: export TIMING_LIBS = $(if $(filter ss_%,$*),$(LIB_FILES),$(FAST_LIB_FILES)) $(SRAM_LIB)
$(FLAT)/%.txt: export TILE_NETLIST = $(TILE)/final.v
$(FLAT)/%.txt: export NODE_NETLIST = $(FLAT_NODE)/final.v
$(FLAT)/%.txt: export TILE_SPEF = $(call flat_spef,iqr_tile,$(if $(filter ss_%,$*),SS,FF))
$(FLAT)/%.txt: export NODE_SPEF = $(call FLAT_NODE_SPEF,$(if $(filter ss_%,$*),SS,FF))

FLAT_CHECK = python3 scripts/check_flat_timing.py --tiles 16 --insertion $(or $(CLOCK_INSERTION),missing) \
	--insertion-tolerance $(INSERTION_TOLERANCE) --max-skew $(MAX_SKEW) --earliest $(or $(TILE_MIN_INPUT_DELAY),missing)

$(FLAT)/result.txt: $(foreach run,$(FLAT_RUNS),$(FLAT)/$(run).txt) scripts/check_flat_timing.py flow/node/config.mk \
		constraints/iqr_tile.func.sdc
	$(FLAT_CHECK) $(filter %.txt,$^) --out $@.new && mv $@.new $@

# One run's report with the broadcasts' margin set just under the limit, on
# which the check must fail. A copy of a good report is enough, because the
# timing sessions are the same as in the good run.
FLAT_BAD := $(FLAT)_bad
$(FLAT_BAD)/ff_func.txt: $(FLAT)/ff_func.txt
	@mkdir -p $(@D)
	awk -v limit=$(or $(TILE_MIN_INPUT_DELAY),missing) \
		'$$1 == "earliest.broadcast" { $$2 = sprintf("%.1f", limit - 0.5) } { print }' $< > $@
	grep -q "^earliest.broadcast " $@

.PHONY: flat-timing check-flat-timing-bad
flat-timing: $(FLAT)/result.txt

check-flat-timing-bad: $(FLAT_BAD)/ff_func.txt $(foreach run,$(filter-out ff_func,$(FLAT_RUNS)),$(FLAT)/$(run).txt)
	@rm -f $(FLAT_BAD)/result.txt
	@$(call must_fail,check-flat-timing-bad,$(FLAT_CHECK) $^ --out $(FLAT_BAD)/result.txt,$(FLAT_BAD)/result.log,\
		$(FLAT_BAD)/result.txt,^FAIL  ff_func earliest arrival at the tile's broadcast pins)

# Views for the chip, one session a corner. The SRAM has a typical view
# only, which serves every corner.
NODE_VIEW_LIBS_ss = $(LIB_FILES) $(SRAM_LIB) $(TILE)/iqr_tile_ss.lib
NODE_VIEW_LIBS_ff = $(FAST_LIB_FILES) $(SRAM_LIB) $(TILE)/iqr_tile_ff.lib
NODE_VIEW_LIBS_tt = $(TYPICAL_LIB_FILES) $(SRAM_LIB) $(TILE)/iqr_tile_tt.lib

$(NODE)/views.hash: $(NODE)/final.odb $(NODE)/final.spef $(TILE_VIEWS) FORCE
	$(call stamp,$@,$< $(NODE)/final.spef $(NODE_COMMON) $(TILE_VIEWS) flow/node/views.tcl $(VIEW_SETTINGS_TCL),$(FAST_LIB_FILES) $(TYPICAL_LIB_FILES))
$(NODE)/iqr_node_%.lib: $(NODE)/views.hash
	$(call layout,iqr_node,flow/node/views.tcl,views,_$*)
$(NODE)/iqr_node_%.lib: export VIEW_CORNER = $*
$(NODE)/iqr_node_%.lib: export VIEW_LIBS = $(NODE_VIEW_LIBS_$*)
$(NODE)/iqr_node.lef $(NODE)/iqr_node.sdc: $(NODE)/iqr_node_ss.lib ;

NODE_HANDOFF := $(NODE)/iqr_node.gds $(NODE)/iqr_node.lef $(NODE)/iqr_node.sdc $(NODE)/final.v $(NODE)/final.spef \
	$(foreach corner,ss ff tt,$(NODE)/iqr_node_$(corner).lib)

.PHONY: node-views handoff
node-views: $(NODE_HANDOFF)
HANDOFF_FILES := $(TILE_VIEWS) $(TILE)/iqr_tile.gds $(TILE)/final.v $(TILE)/final.spef $(NODE_HANDOFF)
handoff: $(HANDOFF_FILES)
