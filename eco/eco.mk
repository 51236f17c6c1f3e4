# Release 1.2: GROUP_COUNT as a functional ECO of release 1.1's routed node.
# Included by the Makefile after the node's rules. The frozen tree is never
# edited: the change is eco/release_1_2.patch, applied to a copy under
# $(ECO)/src, which is synthesized with the release's script and settings.

ECO := $(BUILD)/iqr_node_eco
ECO_PATCH := eco/release_1_2.patch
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
iqr_node_eco_RTL = $(call not_models,$(call design_key,$(ECO_SRC)/designs/iqr_node.json,files))
iqr_node_eco_INCLUDES = $(call design_key,$(ECO_SRC)/designs/iqr_node.json,inc)
iqr_node_eco_BLACKBOXES := $(iqr_node_BLACKBOXES)
iqr_node_eco_MACRO_LEFS := $(iqr_node_MACRO_LEFS)
iqr_node_eco_MACRO_LIBS := $(iqr_node_MACRO_LIBS)
iqr_node_eco_SDC := $(ECO_SRC)/constraints/iqr_node.func.sdc
iqr_node_eco_CLOCKS := clk pclk
iqr_node_eco_SCAN_OUTPUTS := scan_out
iqr_node_eco_EQUIV_CONSTANTS := scan_en=0

# The synthesis stamp reads the copy's RTL and constraints only, so that a
# change to the copy's bench leaves the netlist alone.
$(ECO)/synth.hash: $(ECO_SRC)/contents.txt FORCE
	$(call stamp,$@,$(iqr_node_eco_RTL) $(foreach dir,$(iqr_node_eco_INCLUDES),$(wildcard $(dir)/*.svh)) \
		$(iqr_node_eco_SDC) tools/synth.tcl tools/tools.mk tools/eco.mk,$(SYNTH_SETTINGS) \
		$(iqr_node_eco_BLACKBOXES) $(iqr_node_eco_MACRO_LIBS))
$(ECO)/synth.v: $(ECO)/synth.hash
	$(call synthesize_as,iqr_node_eco,iqr_node)
	@python3 scripts/cell_counts.py --max-slvt $(MAX_SLVT_PCT) $@ $(LEF_FILES) $(iqr_node_eco_MACRO_LEFS) \
		| tee $(ECO)/synth_counts.txt

.PHONY: eco-src eco-synth
eco-src: $(ECO_SRC)/contents.txt
eco-synth: $(ECO)/synth.v

# The patch, from the two synthesized netlists
ECO_PATCH_TCL := $(ECO)/patch.tcl
$(ECO)/patch.hash: $(ECO)/synth.v $(NODE)/synth.v FORCE
	$(call stamp,$@,$(ECO)/synth.v $(NODE)/synth.v scripts/functional_patch.py $(SRAM_LEF) $(TILE_LEF),$(LIB_FILES))
$(ECO_PATCH_TCL): $(ECO)/patch.hash
	python3 scripts/functional_patch.py --old $(NODE)/synth.v --new $(ECO)/synth.v --lib $(LIB_FILES) \
		--lef $(SRAM_LEF) $(TILE_LEF) --out $@ --report $(ECO)/patch_report.txt

# The comparison must see a changed gate: the first AND2 of the patched
# netlist becomes an OR2, and the derivation must then report other changed
# registers or ports than it does for the good netlist.
ECO_PATCH_BAD := $(BUILD)/checks/eco/patch_bad
check-eco-patch-bad: $(ECO_PATCH_TCL)
	@mkdir -p $(ECO_PATCH_BAD)
	sed '0,/^  AND2x2_ASAP7_75t_R _/s//  OR2x2_ASAP7_75t_R _/' $(ECO)/synth.v > $(ECO_PATCH_BAD)/synth.v
	! cmp -s $(ECO)/synth.v $(ECO_PATCH_BAD)/synth.v
	python3 scripts/functional_patch.py --old $(NODE)/synth.v --new $(ECO_PATCH_BAD)/synth.v --lib $(LIB_FILES) \
		--lef $(SRAM_LEF) $(TILE_LEF) --out $(ECO_PATCH_BAD)/patch.tcl --report $(ECO_PATCH_BAD)/patch_report.txt \
		> $(ECO_PATCH_BAD)/log.txt
	grep -E '^(registers changed|output ports changed)' $(ECO_PATCH_BAD)/patch_report.txt | tee $(ECO_PATCH_BAD)/changed.txt
	grep -E '^(registers changed|output ports changed)' $(ECO)/patch_report.txt > $(ECO_PATCH_BAD)/good.txt
	! cmp -s $(ECO_PATCH_BAD)/changed.txt $(ECO_PATCH_BAD)/good.txt
	@echo "check-eco-patch-bad: the changed gate was found, as it must be"

# ECO stages on release 1.1's final node database, each saving its own.
# The patch's clock gates drive eight registers each. Synthesis's ICGx1
# gave them 74 ps of clock slew at TT, over sign-off's 60 ps; ICGx2 gives
# about 40 ps and clocks them at 565 ps at SS, ICGx4 at 561 ps.
ECO_CLOCK_GATE_CELL := ICGx2_ASAP7_75t_R
ECO_HOLD_CELL := HB1xp67_ASAP7_75t_R
ECO_CLOCK_BUFFER_SIZES := $(foreach size,2 3 4 4f 5 6f 8 10 12 12f,BUFx$(size)_ASAP7_75t_R)
export ECO_CLOCK_GATE_CELL ECO_HOLD_CELL ECO_CLOCK_BUFFER_SIZES
ECO_STAGES := inserted placed clocked scanned global_routed detail_routed final
ECO_COMMON := $(NODE_COMMON) flow/common/eco.tcl flow/node/functional_eco.tcl flow/node/tile_nets.tcl $(NET_LAYERS_TCL)
ECO_INPUT_inserted := $(NODE)/final.odb $(ECO_PATCH_TCL)
ECO_INPUT_placed := $(ECO)/inserted.odb
ECO_INPUT_clocked := $(ECO)/placed.odb
ECO_INPUT_scanned := $(ECO)/clocked.odb
ECO_INPUT_global_routed := $(ECO)/scanned.odb
ECO_INPUT_detail_routed := $(ECO)/global_routed.odb
ECO_INPUT_final := $(ECO)/detail_routed.odb

$(foreach stage,$(ECO_STAGES),$(ECO)/$(stage).hash): $(TILE_LEF) $(TILE_LIB) $(TILE_FAST_LIB)
define eco_stage_stamp
$(ECO)/$(1).hash: $(ECO_INPUT_$(1)) FORCE
	$$(call stamp,$$@,$(ECO_INPUT_$(1)) $(ECO_COMMON),$$(FAST_LIB_FILES) $$(HOLD_CELLS) $$(ECO_CLOCK_GATE_CELL) $$(ECO_HOLD_CELL) $$(ECO_CLOCK_BUFFER_SIZES))
endef
$(foreach stage,$(ECO_STAGES),$(eval $(call eco_stage_stamp,$(stage))))
$(foreach stage,$(ECO_STAGES),$(ECO)/$(stage).odb): $(ECO)/%.odb: $(ECO)/%.hash
	$(call layout_as,iqr_node_eco,iqr_node,flow/node/functional_eco.tcl,$*)
$(foreach stage,$(ECO_STAGES),$(ECO)/$(stage).odb): private LIB_FILES += $(SRAM_LIB) $(TILE_LIB)
$(foreach stage,$(ECO_STAGES),$(ECO)/$(stage).odb): private LEF_FILES += $(SRAM_LEF) $(TILE_LEF)
$(foreach stage,$(ECO_STAGES),$(ECO)/$(stage).odb): private FAST_LIB_FILES += $(SRAM_LIB) $(TILE_FAST_LIB)
$(foreach stage,$(ECO_STAGES),$(ECO)/$(stage).odb): export ECO_START = $(NODE)/final.odb
$(foreach stage,$(ECO_STAGES),$(ECO)/$(stage).odb): export ECO_PATCH_TCL = $(ECO)/patch.tcl
$(ECO)/final.def $(ECO)/final.v $(ECO)/final.spef: $(ECO)/final.odb ;

.PHONY: eco-patch eco-layout check-eco-patch-bad
eco-patch: $(ECO_PATCH_TCL)
eco-layout: $(ECO)/final.odb

include eco/checks.mk

# GDS of the ECO'd node, with the tiles' own layout, as for release 1.1
$(ECO)/gds.hash: $(ECO)/final.def $(TILE)/iqr_tile.gds FORCE
	$(call stamp,$@,$< scripts/def_to_gds.py flow/node/merge_cells.py $(CELL_GDS) $(TILE)/iqr_tile.gds $(PLATFORM_DIR)/KLayout/asap7.lyt)
$(ECO)/iqr_node.gds: $(ECO)/gds.hash
	$(GDS_PYTHON) scripts/def_to_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(LEF_FILES) $(SRAM_LEF) $(abspath $(TILE_LEF)) --cells $(CELL_GDS) $(abspath $(TILE)/iqr_tile.gds) \
		--allow-empty fakeram_256x128 --top iqr_node $(ECO)/final.def $@ > $(ECO)/gds.log 2>&1 \
		|| { tail -20 $(ECO)/gds.log; exit 1; }
	$(GDS_PYTHON) flow/node/merge_cells.py $@ >> $(ECO)/gds.log 2>&1 || { tail -5 $(ECO)/gds.log; exit 1; }
	@tail -2 $(ECO)/gds.log

# Equivalence of the ECO'd netlist with the patched copy's synthesized
# netlist. Against the patched RTL itself the checker gave no answer within
# 30 minutes in three settings (runs/functional_eco.rst); sign-off's rtl
# check compares the ECO'd netlist with the patched RTL.
$(ECO)/equiv.hash: $(ECO)/final.v $(ECO)/synth.v FORCE
	$(call stamp,$@,$(ECO)/final.v $(ECO)/synth.v tools/eco.mk tools/hooks/equiv_job.py,$(iqr_node_eco_EQUIV_CONSTANTS) $(EQUIV_WALL_S))
$(ECO)/equiv.pass: $(ECO)/equiv.hash
	$(call prove_netlists_as,iqr_node_eco,iqr_node,$(ECO)/synth.v,$(ECO)/final.v)
	touch $@

# sign-off of the ECO'd node on release 1.1's tile views
eco-signoff: $(ECO)/synth.v $(ECO)/final.def $(ECO)/iqr_node.gds $(TILE_VIEWS)
	signoff run signoff/iqr_node_eco.toml --out $(BUILD)/signoff/iqr_node_eco -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

.PHONY: eco-gds eco-equiv eco-signoff
eco-gds: $(ECO)/iqr_node.gds
eco-equiv: $(ECO)/equiv.pass

# Each stage against release 1.1's final node: cells and nets changed, and
# the stage's own slack, for the run record
$(ECO)/stages.txt: $(ECO)/final.odb scripts/eco_changes.py
	@rm -f $@.new
	{ echo "== inserted"; grep '^functional_eco: [0-9]* cells inserted' $(ECO)/inserted.log; } > $@.new
	for stage in $(filter-out inserted,$(ECO_STAGES)); do \
		python3 scripts/eco_changes.py --level iqr_node --before $(NODE)/final.def --after $(ECO)/$$stage.def \
			--timing $(ECO)/eco_timing.txt --out $(ECO)/$${stage}_changes.txt > /dev/null; \
		{ echo "== $$stage"; if [ $$stage = final ]; then grep '^after ' $(ECO)/eco_timing.txt; \
			else cat $(ECO)/$${stage}_figures.txt; fi; sed -n '/^cells /,/^nets /p' $(ECO)/$${stage}_changes.txt; } >> $@.new; \
	done
	mv $@.new $@

.PHONY: eco-stages
eco-stages: $(ECO)/stages.txt

# picture of the ECO'd node for runs/, the patch's cells in red
runs/iqr_node_eco.png: $(ECO)/final.def scripts/eco_picture.py
	python3 scripts/eco_picture.py --def $(ECO)/final.def --lef $(LEF_FILES) $(SRAM_LEF) $(TILE_LEF) --scale 2 --out $@

.PHONY: eco-picture
eco-picture: runs/iqr_node_eco.png
