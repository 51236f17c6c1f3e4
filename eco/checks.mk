# Views, hand-off and own checks of release 1.2's node, included by eco/eco.mk

ECO_CHECKS := $(BUILD)/checks/eco
ECO_POWER_TABLE := $(BUILD)/signoff/iqr_node_eco/power/instances.tsv

# views for the chip, one session a corner, as for release 1.1
$(ECO)/views.hash: $(ECO)/final.odb $(ECO)/final.spef $(TILE_VIEWS) FORCE
	$(call stamp,$@,$< $(ECO)/final.spef $(NODE_COMMON) $(iqr_node_eco_SDC) tools/eco.mk $(TILE_VIEWS) \
		flow/node/views.tcl $(VIEW_SETTINGS_TCL),$(FAST_LIB_FILES) $(TYPICAL_LIB_FILES))
$(ECO)/iqr_node_%.lib: $(ECO)/views.hash
	$(call layout_as,iqr_node_eco,iqr_node,flow/node/views.tcl,views,_$*)
$(ECO)/iqr_node_%.lib: export VIEW_CORNER = $*
$(ECO)/iqr_node_%.lib: export VIEW_LIBS = $(NODE_VIEW_LIBS_$*)
$(ECO)/iqr_node.lef $(ECO)/iqr_node.sdc: $(ECO)/iqr_node_ss.lib ;

ECO_VIEWS := $(ECO)/iqr_node.lef $(ECO)/iqr_node.sdc $(foreach corner,ss ff tt,$(ECO)/iqr_node_$(corner).lib)

# hand-off with release 1.1's tile
ECO_HANDOFF := $(ECO)/iqr_node.gds $(ECO)/iqr_node.lef $(ECO)/iqr_node.sdc $(ECO)/final.v $(ECO)/final.spef \
	$(foreach corner,ss ff tt,$(ECO)/iqr_node_$(corner).lib)
ECO_HANDOFF_FILES := $(TILE_VIEWS) $(TILE)/iqr_tile.gds $(TILE)/final.v $(TILE)/final.spef $(ECO_HANDOFF)

handoff-eco: $(ECO_HANDOFF_FILES) scripts/manifest.py
	@mkdir -p $(BUILD)/handoff/eco
	python3 scripts/manifest.py --title "Hand-off views of iqr_tile and iqr_node, release 1.2" \
		--out $(BUILD)/handoff/eco/manifest.txt $(ECO_HANDOFF_FILES)
handoff: handoff-eco

# The Makefile's floorplan and SLVT rules name release 1.1's files, so they
# are restated here for release 1.2's.
eco-check-node-floorplan: $(ECO)/final.def $(TILE_LEF)
	@mkdir -p $(ECO_CHECKS)
	python3 scripts/check_floorplan.py node --def $< --settings $(iqr_node_FLOW)/config.mk \
		--lef $(LEF_FILES) $(SRAM_LEF) $(TILE_LEF) | tee $(ECO_CHECKS)/floorplan.txt

eco-slvt-share: $(ECO)/final.v $(TILE)/final.v $(TILE_LEF)
	@mkdir -p $(ECO_CHECKS)
	python3 scripts/cell_counts.py --max-slvt $(MAX_SLVT_PCT) $(ECO)/final.v $(LEF_FILES) $(SRAM_LEF) $(TILE_LEF) \
		| tee $(ECO_CHECKS)/slvt_share.txt
	python3 scripts/cell_counts.py --max-slvt $(MAX_SLVT_PCT) $(ECO)/final.v $(LEF_FILES) $(SRAM_LEF) $(TILE_LEF) \
		--block iqr_tile=$(TILE)/final.v | tail -1 | tee -a $(ECO_CHECKS)/slvt_share.txt

# the other checks by release 1.1's rules, into folders of release 1.2's own
ECO_VIEW_CHECKS = VIEW_CHECKS=$(ECO_CHECKS)/views VIEW_NODE=$(ECO) VIEW_CONSTRAINTS=$(ECO_SRC)/constraints

eco-cell-account:
	$(MAKE) cell-account CELL_ACCOUNT=$(ECO_CHECKS)/cell_account.txt NODE_ACCOUNT_FINAL=$(ECO)/final.def \
		NODE_POWER_TABLE=$(ECO_POWER_TABLE)

eco-check-timing-views:
	$(MAKE) check-timing-views VIEW_LEVELS=iqr_node $(ECO_VIEW_CHECKS)

eco-check-timing-views-bad:
	$(MAKE) check-timing-views-bad BAD_VIEW_LEVEL=iqr_node BAD_VIEW_PIN=rst_n BAD_VIEW_INTERFACE=resets \
		$(ECO_VIEW_CHECKS)

eco-check-abstract:
	$(MAKE) check-abstract $(ECO_VIEW_CHECKS)

eco-check-abstract-bad:
	$(MAKE) check-abstract-bad $(ECO_VIEW_CHECKS)

# The tile is release 1.1's, so only the node's scan and reset checks run
# again, with the tile's final netlist in its 16 places.
eco-netlist-checks:
	$(MAKE) -k node-scan-sim node-xcheck CHECKS=$(ECO_CHECKS) TILE_CHECK_NETLIST=$(TILE)/final.v \
		NODE_CHECK_NETLIST=$(ECO)/final.v

# Every check runs even after a failure, and the failures are listed at the end.
ECO_OWN_CHECKS := eco-check-node-floorplan eco-slvt-share eco-cell-account eco-check-timing-views \
	eco-check-timing-views-bad eco-check-abstract eco-check-abstract-bad eco-netlist-checks check-eco-patch-bad
eco-checks:
	@failed=""; for target in $(ECO_OWN_CHECKS); do \
		$(MAKE) $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "eco-checks: failed:$$failed"; exit 1; fi

.PHONY: eco-views handoff-eco eco-checks $(ECO_OWN_CHECKS)
eco-views: $(ECO_VIEWS)
