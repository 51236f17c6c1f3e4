# Views, hand-off and own checks of release 1.4's node, included by
# eco/metal_eco.mk. Each runs release 1.3's rule on the ECO'd layout, in
# folders of its own.

ECO_CHECKS := $(BUILD)/checks/metal_eco
ECO_POWER_TABLE := $(BUILD)/signoff/$(ECO_NAME)/power/instances.tsv
$(ECO_NAME)_FLOW := $(iqr_node_FLOW)

# views for the chip, one session a corner
$(ECO)/views.hash: $(ECO)/final.odb $(ECO)/final.spef $(TILE_VIEWS) FORCE
	$(call stamp,$@,$< $(ECO)/final.spef $(NODE_COMMON) $($(ECO_NAME)_SDC) tools/eco.mk $(TILE_VIEWS) \
		flow/node/views.tcl $(VIEW_SETTINGS_TCL),$(FAST_LIB_FILES) $(TYPICAL_LIB_FILES))
$(ECO)/iqr_node_%.lib: $(ECO)/views.hash
	$(call layout_as,$(ECO_NAME),iqr_node,flow/node/views.tcl,views,_$*)
$(ECO)/iqr_node_%.lib: export VIEW_CORNER = $*
$(ECO)/iqr_node_%.lib: export VIEW_LIBS = $(NODE_VIEW_LIBS_$*)
$(ECO)/iqr_node.lef $(ECO)/iqr_node.sdc: $(ECO)/iqr_node_ss.lib ;

ECO_HANDOFF := $(ECO)/iqr_node.gds $(ECO)/iqr_node.lef $(ECO)/iqr_node.sdc $(ECO)/final.v $(ECO)/final.spef \
	$(foreach corner,ss ff tt,$(ECO)/iqr_node_$(corner).lib)
ECO_HANDOFF_FILES := $(TILE_VIEWS) $(TILE)/iqr_tile.gds $(TILE)/final.v $(TILE)/final.spef $(ECO_HANDOFF)

# Release 1.4's hand-off: release 1.3's tile with the ECO'd node. make
# handoff builds release 1.3's node views too.
handoff-metal-eco: $(ECO_HANDOFF_FILES) scripts/manifest.py
	@mkdir -p $(BUILD)/handoff/metal_eco
	python3 scripts/manifest.py --out $(BUILD)/handoff/metal_eco/manifest.txt $(ECO_HANDOFF_FILES)
handoff: handoff-metal-eco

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

# The cell account with the ECO'd node's final layout and power; the
# earlier stages are release 1.3's, since the ECO adds no cell.
eco-cell-account: $(ECO)/final.def $(CELL_ACCOUNT_INPUTS) $(ECO_POWER_TABLE)
	@mkdir -p $(ECO_CHECKS)
	python3 scripts/cell_account.py $(subst $(NODE)/final.def,$(ECO)/final.def,$(subst $(NODE_POWER_TABLE),$(ECO_POWER_TABLE),\
		$(CELL_ACCOUNT_ARGS))) --out $(ECO_CHECKS)/cell_account.txt

# flat timing of the ECO'd node with release 1.3's tiles
ECO_FLAT := $(ECO_CHECKS)/flat
eco-flat-timing:
	$(MAKE) flat-timing FLAT=$(ECO_FLAT) FLAT_NODE=$(ECO)

ECO_VIEW_CHECKS = VIEW_CHECKS=$(ECO_CHECKS)/views VIEW_NODE=$(ECO) VIEW_CONSTRAINTS=$(ECO_SRC)/constraints
eco-check-timing-views:
	$(MAKE) check-timing-views VIEW_LEVELS=iqr_node $(ECO_VIEW_CHECKS)
eco-check-timing-views-bad:
	$(MAKE) check-timing-views-bad BAD_VIEW_LEVEL=iqr_node BAD_VIEW_PIN=rst_n BAD_VIEW_INTERFACE=resets $(ECO_VIEW_CHECKS)
eco-check-abstract:
	$(MAKE) check-abstract $(ECO_VIEW_CHECKS)
eco-check-abstract-bad:
	$(MAKE) check-abstract-bad $(ECO_VIEW_CHECKS)

# the ECO'd abstract against release 1.1's
eco-compare-lef: $(ECO)/iqr_node.lef scripts/compare_lef.py
	@if [ -z "$(RELEASE_1_1_VIEWS)" ]; then echo "eco-compare-lef: set RELEASE_1_1_VIEWS to the folder of release 1.1's LEFs"; exit 1; fi
	python3 scripts/compare_lef.py $(RELEASE_1_1_VIEWS)/iqr_node.lef $(ECO)/iqr_node.lef

# Scan shift through every chain, and the reset check from X with STATUS
# read throughout, so that write_refused (bit 2) must be known after the
# APB reset.
ECO_XCHECK := --top iqr_node --reset-ns 100 --after-ns 400 --hold apb_paddr=12 \
	--outputs channel_row_ready chain_in_credit chain_out_valid chain_out_first apb_pready apb_pslverr apb_prdata[2]
eco-netlist-checks:
	$(MAKE) -k node-scan-sim node-xcheck CHECKS=$(ECO_CHECKS) TILE_CHECK_NETLIST=$(TILE)/final.v \
		NODE_CHECK_NETLIST=$(ECO)/final.v NODE_XCHECK="$(ECO_XCHECK)"

# The reset check must fail on a copy of the ECO'd netlist whose
# write_refused never clears: the APB reset term of its AOI21 tied low.
ECO_XCHECK_BAD := $(ECO_CHECKS)/xcheck_bad
$(ECO_XCHECK_BAD)/iqr_node.v: $(ECO)/final.v
	@mkdir -p $(@D)
	sed "/spare_g011_04_aoi21x1 (/,/;/ s/\.B(_01198_)/.B(1'b0)/" $< > $@
	! cmp -s $< $@
# A report left by an earlier run must not pass for this one.
eco-xcheck-bad: $(ECO_XCHECK_BAD)/iqr_node.v
	rm -rf $(ECO_XCHECK_BAD)/iqr_node/xcheck
	! $(MAKE) node-xcheck CHECKS=$(ECO_XCHECK_BAD) TILE_CHECK_NETLIST=$(TILE)/final.v \
		NODE_CHECK_NETLIST=$(ECO_XCHECK_BAD)/iqr_node.v NODE_XCHECK="$(ECO_XCHECK)" > $(ECO_XCHECK_BAD)/log.txt 2>&1
	grep -q "unknown after reset: apb_prdata\[2\]" $(ECO_XCHECK_BAD)/iqr_node/xcheck/result.txt
	@echo "eco-xcheck-bad: the reset check failed on the write_refused that never clears, as it must"

# spares in use exactly as the ECO's assignment lists them
eco-check-spares: $(ECO)/final.def $(ECO)/assignment.tsv $(NODE)/placed.def $(SPARE_SCRIPTS) flow/node/config.mk
	@mkdir -p $(ECO_CHECKS)
	$(call check_spares,node,$(ECO)/final.def,$(ECO_CHECKS)/spares.txt,--placed $(NODE)/placed.def --assignment $(ECO)/assignment.tsv)

# Bad cases, each of which must fail on its own item: the assignment with
# its first pin put on another net, and the ECO'd layout with an unused
# spare's input taken off its tie.
ECO_SPARES_BAD := $(ECO_CHECKS)/spares_bad
$(ECO_SPARES_BAD)/other_net.tsv: $(ECO)/assignment.tsv
	@mkdir -p $(@D)
	awk -F'\t' -v OFS='\t' 'NR == 2 { sub(/=[^ ]+/, "=apb_pwrite", $$9) } { print }' $< > $@
	! cmp -s $< $@
$(ECO_SPARES_BAD)/untied.def: $(ECO)/final.def
	@mkdir -p $(@D)
	sed -e 's/ ( spare_g012_09_xor2x2 B )//' -e 's/^\(    - eco_pprot_buffer_y .*\) + USE SIGNAL/\1 ( spare_g012_09_xor2x2 B ) + USE SIGNAL/' $< > $@
	grep -q "eco_pprot_buffer_y .*spare_g012_09_xor2x2 B" $@

spare_eco_bad_def_other_net := $(ECO)/final.def
spare_eco_bad_tsv_other_net := $(ECO_SPARES_BAD)/other_net.tsv
spare_eco_bad_item_other_net := spares in use wired as listed
spare_eco_bad_def_untied := $(ECO_SPARES_BAD)/untied.def
spare_eco_bad_tsv_untied := $(ECO)/assignment.tsv
spare_eco_bad_item_untied := gate inputs on their group's ties

$(ECO_SPARES_BAD)/%.txt: $(ECO_SPARES_BAD)/other_net.tsv $(ECO_SPARES_BAD)/untied.def $(NODE)/placed.def \
		$(SPARE_SCRIPTS) flow/node/config.mk
	@rm -f $@ $@.new
	! $(call check_spares,node,$(spare_eco_bad_def_$*),$@.new,--placed $(NODE)/placed.def --assignment $(spare_eco_bad_tsv_$*))
	grep -q "^FAIL  $(spare_eco_bad_item_$*):" $@.new
	test "$$(grep -c '^FAIL' $@.new)" = 1
	@mv $@.new $@
	@echo "eco-check-spares-bad: $* failed on $(spare_eco_bad_item_$*) alone, as it must"

eco-check-spares-bad: $(ECO_SPARES_BAD)/other_net.txt $(ECO_SPARES_BAD)/untied.txt

# The derivation must fail on a release 1.3 netlist with one gate of the
# APB write decode changed from AND4 to OR4.
ECO_BAD_NETLIST_EDIT := sed 's/^\(  *\)AND4x1_ASAP7_75t_R _42793_ /\1OR4x1_ASAP7_75t_R _42793_ /'
ECO_BAD_NETLIST_SAYS := the patch leaves [0-9]* items unlike the new netlist
ECO_POINTS_BAD := $(ECO_CHECKS)/points_bad
check-eco-points-bad: $(NODE)/final.v $(ECO)/synth.v scripts/eco_points.py
	@mkdir -p $(ECO_POINTS_BAD)
	$(ECO_BAD_NETLIST_EDIT) $(NODE)/final.v > $(ECO_POINTS_BAD)/final.v
	! cmp -s $(NODE)/final.v $(ECO_POINTS_BAD)/final.v
	! python3 scripts/eco_points.py --old $(ECO_POINTS_BAD)/final.v --new $(ECO)/synth.v --lib $(LIB_FILES) \
		--out $(ECO_POINTS_BAD)/patch.txt --report $(ECO_POINTS_BAD)/report.txt > $(ECO_POINTS_BAD)/log.txt 2>&1
	grep -q "$(ECO_BAD_NETLIST_SAYS)" $(ECO_POINTS_BAD)/log.txt
	@echo "check-eco-points-bad: the derivation failed on the changed gate, as it must"

# Every check runs even after a failure, and the failures are listed at the end.
ECO_OWN_CHECKS := eco-flat-timing eco-check-node-floorplan eco-slvt-share eco-cell-account eco-check-timing-views \
	eco-check-timing-views-bad eco-check-abstract eco-check-abstract-bad eco-compare-lef eco-netlist-checks \
	eco-check-spares eco-check-spares-bad check-eco-points-bad eco-xcheck-bad
metal-eco-checks:
	@failed=""; for target in $(ECO_OWN_CHECKS); do \
		$(MAKE) $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "metal-eco-checks: failed:$$failed"; exit 1; fi

# sign-off of the ECO'd node on release 1.3's tile views
metal-eco-signoff: $(ECO)/synth.v $(ECO)/final.def $(ECO)/iqr_node.gds $(ECO_SRC)/contents.txt $(TILE_VIEWS)
	signoff run signoff/$(ECO_NAME).toml --out $(BUILD)/signoff/$(ECO_NAME) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

.PHONY: handoff-metal-eco metal-eco-checks metal-eco-signoff $(ECO_OWN_CHECKS)
