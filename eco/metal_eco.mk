# Release 1.4: privileged configuration writes, as a metal-only ECO of
# release 1.3's routed node on its spare cells. Included by the Makefile
# after the node's rules. rtl/, tb/ and the flow stay release 1.3's: the
# change is eco/release_1_4.patch, applied to a copy under $(ECO)/src.

ECO_NAME := iqr_node_metal_eco
ECO := $(BUILD)/$(ECO_NAME)
ECO_PATCH := eco/release_1_4.patch
ECO_SRC := $(ECO)/src
ECO_COPIED := $(shell find rtl tb designs tests/cases constraints -type f 2>/dev/null | sort)

# the patched copy
$(ECO)/src.hash: FORCE
	$(call stamp,$@,$(ECO_PATCH) scripts/eco_tree.py $(ECO_COPIED))
$(ECO_SRC)/contents.txt: $(ECO)/src.hash
	python3 scripts/eco_tree.py --patch $(ECO_PATCH) --out $(ECO_SRC) > $(ECO)/src.log 2>&1 \
		|| { cat $(ECO)/src.log; exit 1; }
	@tail -1 $(ECO)/src.log

# The copy's sources are read from its design description when a recipe
# runs, after the copy is made.
$(ECO_NAME)_RTL = $(call not_models,$(call design_key,$(ECO_SRC)/designs/iqr_node.json,files))
$(ECO_NAME)_INCLUDES = $(call design_key,$(ECO_SRC)/designs/iqr_node.json,inc)
$(ECO_NAME)_BLACKBOXES := $(iqr_node_BLACKBOXES)
$(ECO_NAME)_MACRO_LEFS := $(iqr_node_MACRO_LEFS)
$(ECO_NAME)_MACRO_LIBS := $(iqr_node_MACRO_LIBS)
$(ECO_NAME)_SDC := $(ECO_SRC)/constraints/iqr_node.func.sdc
$(ECO_NAME)_CLOCKS := $(iqr_node_CLOCKS)
$(ECO_NAME)_SCAN_OUTPUTS := $(iqr_node_SCAN_OUTPUTS)
$(ECO_NAME)_EQUIV_CONSTANTS := $(iqr_node_EQUIV_CONSTANTS)

# The synthesis stamp reads the copy's RTL and constraints only, so that a
# change to the copy's bench leaves the netlist alone.
$(ECO)/synth.hash: $(ECO_SRC)/contents.txt FORCE
	$(call stamp,$@,$($(ECO_NAME)_RTL) $(foreach dir,$($(ECO_NAME)_INCLUDES),$(wildcard $(dir)/*.svh)) \
		$($(ECO_NAME)_SDC) tools/synth.tcl tools/tools.mk tools/eco.mk,$(SYNTH_SETTINGS) \
		$($(ECO_NAME)_BLACKBOXES) $($(ECO_NAME)_MACRO_LIBS))
$(ECO)/synth.v: $(ECO)/synth.hash
	$(call synthesize_as,$(ECO_NAME),iqr_node)
	@python3 scripts/cell_counts.py --max-slvt $(MAX_SLVT_PCT) $@ $(LEF_FILES) $($(ECO_NAME)_MACRO_LEFS) \
		| tee $(ECO)/synth_counts.txt

.PHONY: eco-src eco-synth
eco-src: $(ECO_SRC)/contents.txt
eco-synth: $(ECO)/synth.v

# The patch: release 1.3's routed netlist rectified at the nets that
# already compute the unchanged terms, checked against the patched copy's
# synthesized netlist
ECO_POINTS_INPUTS := $(NODE)/final.v $(ECO)/synth.v scripts/eco_points.py scripts/gate_netlist.py
$(ECO)/patch.hash: $(ECO_POINTS_INPUTS) FORCE
	$(call stamp,$@,$(ECO_POINTS_INPUTS),$(LIB_FILES))
$(ECO)/patch.txt: $(ECO)/patch.hash
	python3 scripts/eco_points.py --old $(NODE)/final.v --new $(ECO)/synth.v --lib $(LIB_FILES) \
		--out $@.new --report $(ECO)/patch_report.txt > $(ECO)/patch.log 2>&1 || { tail -20 $(ECO)/patch.log; exit 1; }
	@mv $@.new $@
	@tail -3 $(ECO)/patch.log

# the patch's gates on the nearest free spares of their type
ECO_REACH := 30
ECO_MAP_INPUTS := $(ECO)/patch.txt $(NODE)/final.def scripts/eco_map.py flow/node/config.mk
$(ECO)/map.hash: $(ECO_MAP_INPUTS) FORCE
	$(call stamp,$@,$(ECO_MAP_INPUTS),$(ECO_REACH))
$(ECO)/rewire.txt $(ECO)/assignment.tsv: $(ECO)/map.hash
	python3 scripts/eco_map.py --patch $(ECO)/patch.txt --def $(NODE)/final.def --settings flow/node/config.mk \
		--reach $(ECO_REACH) --out-assignment $(ECO)/assignment.tsv --out-rewire $(ECO)/rewire.txt \
		> $(ECO)/map.log 2>&1 || { tail -20 $(ECO)/map.log; exit 1; }
	@cat $(ECO)/map.log

# Layout stages on release 1.3's final node, each saving its own result.
# Touched nets are routed on M2 to M5, so that M6 to M9 keep their shapes.
# apb_pprot[0]'s pin lies on M6 over an SRAM, which blocks M1 to M4 below
# it, and the router reaches it through a via under the pin and M5 past the
# SRAM's edge.
ECO_TOP_LAYER := M5
export ECO_TOP_LAYER
ECO_LAYOUT_COMMON := flow/common/setup.tcl flow/node/config.mk tools/tools.mk tools/eco.mk $(NET_LAYERS_TCL) \
	$(SRAM_LEF) $(TILE_LEF)
ECO_LAYOUT_TARGETS := $(ECO)/rewired.odb $(ECO)/route_scratch.def $(ECO)/final.odb
$(ECO_LAYOUT_TARGETS): private LEF_FILES += $(SRAM_LEF) $(TILE_LEF)
$(ECO_LAYOUT_TARGETS): private LIB_FILES += $(SRAM_LIB) $(TILE_LIB)
$(ECO_LAYOUT_TARGETS): private FAST_LIB_FILES += $(SRAM_LIB) $(TILE_FAST_LIB)

$(ECO)/rewired.hash: $(NODE)/final.odb $(ECO)/rewire.txt FORCE
	$(call stamp,$@,$(NODE)/final.odb $(ECO)/rewire.txt $(ECO_LAYOUT_COMMON) flow/node/metal_eco_rewire.tcl)
$(ECO)/rewired.odb: $(ECO)/rewired.hash
	$(call layout_as,$(ECO_NAME),iqr_node,flow/node/metal_eco_rewire.tcl,rewired)
$(ECO)/rewired.odb: export ECO_START = $(NODE)/final.odb
$(ECO)/rewired.odb: export ECO_REWIRE = $(ECO)/rewire.txt
$(ECO)/rewired.def $(ECO)/touched.txt: $(ECO)/rewired.odb ;

$(ECO)/route.hash: $(ECO)/rewired.def FORCE
	$(call stamp,$@,$(ECO)/rewired.def $(ECO)/touched.txt $(ECO_LAYOUT_COMMON) flow/node/metal_eco_route.tcl,$(ECO_TOP_LAYER))
$(ECO)/route_scratch.def: $(ECO)/route.hash
	$(call layout_as,$(ECO_NAME),iqr_node,flow/node/metal_eco_route.tcl,route)
	@if [ -s $(ECO)/route_drc.rpt ]; then echo "route: violations in $(ECO)/route_drc.rpt"; exit 1; fi

$(ECO)/routed.def: $(ECO)/route_scratch.def scripts/splice_routes.py
	python3 scripts/splice_routes.py --base $(ECO)/rewired.def --routed $< --nets $(ECO)/touched.txt --out $@.new
	@mv $@.new $@

$(ECO)/final.hash: $(ECO)/routed.def FORCE
	$(call stamp,$@,$(ECO)/routed.def $(ECO_LAYOUT_COMMON) flow/node/metal_eco_final.tcl flow/common/eco.tcl \
		flow/common/checks.tcl flow/common/report.tcl $(REPAIR_SETTINGS_TCL) $($(ECO_NAME)_SDC) \
		$(subst func,shift,$($(ECO_NAME)_SDC)),$(LIB_FILES) $(FAST_LIB_FILES) $(TILE_LIB) $(TILE_FAST_LIB))
$(ECO)/final.odb: $(ECO)/final.hash
	$(call layout_as,$(ECO_NAME),iqr_node,flow/node/metal_eco_final.tcl,final)
$(ECO)/final.def $(ECO)/final.v $(ECO)/final.spef $(ECO)/eco_timing.txt: $(ECO)/final.odb ;

# GDS with the tiles' own layout, as for the node
$(ECO)/gds.hash: $(ECO)/final.def $(TILE)/iqr_tile.gds FORCE
	$(call stamp,$@,$< scripts/def_to_gds.py flow/node/merge_cells.py $(CELL_GDS) $(TILE)/iqr_tile.gds $(PLATFORM_DIR)/KLayout/asap7.lyt)
$(ECO)/iqr_node.gds: $(ECO)/gds.hash
	$(GDS_PYTHON) scripts/def_to_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(LEF_FILES) $(SRAM_LEF) $(abspath $(TILE_LEF)) --cells $(CELL_GDS) $(abspath $(TILE)/iqr_tile.gds) \
		--allow-empty fakeram_256x128 --top iqr_node $(ECO)/final.def $@ > $(ECO)/gds.log 2>&1 \
		|| { tail -20 $(ECO)/gds.log; exit 1; }
	$(GDS_PYTHON) flow/node/merge_cells.py $@ >> $(ECO)/gds.log 2>&1 || { tail -5 $(ECO)/gds.log; exit 1; }
	@tail -2 $(ECO)/gds.log

# Equivalence of the ECO'd netlist with the patched copy's synthesized one,
# with the settings of the node's own proof. The new register is a spare
# flop in the ECO'd netlist, under the spare's name, and the checker pairs
# registers by name before it compares them. So the golden is a copy in
# which that register takes the spare's name; the proof still compares
# the two registers' next-state functions.
$(ECO)/equiv_golden.v: $(ECO)/synth.v $(ECO)/assignment.tsv
	spare=$$(awk -F'\t' '$$2 == "DFFQN" { print $$3 }' $(ECO)/assignment.tsv); \
	if [ "$$(echo $$spare | wc -w)" != 1 ]; then echo "equiv_golden: the assignment holds no single flop"; exit 1; fi; \
	sed 's/\\u_apb_registers\.write_refused\$$_DFFE_PP_ /'"$$spare"' /' $< > $@.new
	@test "$$(cmp $(ECO)/synth.v $@.new | wc -l)" = 1 || { echo "equiv_golden: the register was not renamed"; exit 1; }
	@mv $@.new $@

$(ECO)/equiv.hash: $(ECO)/final.v $(ECO)/equiv_golden.v FORCE
	$(call stamp,$@,$(ECO)/final.v $(ECO)/equiv_golden.v tools/tools.mk tools/eco.mk tools/hooks/equiv_job.py,\
		$($(ECO_NAME)_CLOCKS) $($(ECO_NAME)_EQUIV_CONSTANTS) $(EQUIV_WALL_S))
$(ECO)/equiv.pass: $(ECO)/equiv.hash
	$(call prove_netlists_as,$(ECO_NAME),iqr_node,$(ECO)/equiv_golden.v,$(ECO)/final.v)
	touch $@

# What each stage changed against release 1.3's final node, for the record
$(ECO)/stages.txt: $(ECO)/final.def $(ECO)/eco_timing.txt scripts/eco_changes.py scripts/layer_changes.py
	@rm -f $@.new
	{ sed -n 's/^after /before /p' $(NODE)/eco_timing.txt; cat $(ECO)/eco_timing.txt; } > $(ECO)/stage_timing.txt
	for stage in rewired routed final; do \
		python3 scripts/eco_changes.py --level iqr_node --before $(NODE)/final.def --after $(ECO)/$$stage.def \
			--timing $(ECO)/stage_timing.txt --out $(ECO)/$${stage}_changes.txt > /dev/null; \
		{ echo "== $$stage"; sed -n '/^cells /,/^nets /p' $(ECO)/$${stage}_changes.txt; } >> $@.new; \
	done
	{ echo "== route"; grep -E "^route:|Total number of vias|violations" $(ECO)/route.log; \
		echo "== timing after"; cat $(ECO)/eco_timing.txt; echo "== timing of release 1.3"; grep "^after " $(NODE)/eco_timing.txt; \
		echo "== layers"; python3 scripts/layer_changes.py $(NODE)/final.def $(ECO)/final.def --lef $(LEF_FILES); } >> $@.new
	mv $@.new $@

.PHONY: eco-patch eco-map eco-layout eco-gds eco-equiv eco-stages metal-eco
eco-patch: $(ECO)/patch.txt
eco-map: $(ECO)/rewire.txt
eco-layout: $(ECO)/final.odb
eco-gds: $(ECO)/iqr_node.gds
eco-equiv: $(ECO)/equiv.pass
eco-stages: $(ECO)/stages.txt
metal-eco: $(ECO)/final.def $(ECO)/iqr_node.gds $(ECO)/stages.txt
include eco/checks.mk

# Pictures of the ECO for runs/: the spares in use in yellow and the
# rerouted nets' wiring by layer, on the whole die and around the APB block
ECO_PICTURE = python3 scripts/eco_picture.py --def $(ECO)/final.def --lef $(LEF_FILES) $(SRAM_LEF) $(TILE_LEF) \
	--assignment $(ECO)/assignment.tsv --nets $(ECO)/touched.txt
ECO_PICTURE_INPUTS := $(ECO)/final.def $(ECO)/assignment.tsv scripts/eco_picture.py scripts/spare_picture.py scripts/layout_data.py
runs/iqr_node_metal_eco.png: $(ECO_PICTURE_INPUTS)
	$(ECO_PICTURE) --comment "generated by make eco-pictures from $(ECO)/final.def" $@
runs/iqr_node_metal_eco_apb.png: $(ECO_PICTURE_INPUTS)
	$(ECO_PICTURE) --window 0 150 60 195 --width 800 --comment "generated by make eco-pictures from $(ECO)/final.def" $@

.PHONY: eco-pictures
eco-pictures: runs/iqr_node_metal_eco.png runs/iqr_node_metal_eco_apb.png
