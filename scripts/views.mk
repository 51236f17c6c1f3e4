# Checks of the hand-off views against their blocks, and the hand-off manifest,
# included by the Makefile after flow/node/node.mk

VIEW_CHECKS := $(BUILD)/checks/views
VIEW_RUNS := ss_func ss_shift ff_func ff_shift
VIEW_KNOWN := tests/cases/views/timing_differences.txt
VIEW_TOLERANCE := 3
VIEW_TIMING := scripts/timing_views.tcl scripts/check_timing_views.py

# levels, node layout and constraints that the checks read
VIEW_LEVELS := iqr_tile iqr_node
VIEW_NODE := $(NODE)
VIEW_CONSTRAINTS := constraints

# Each level is timed with the libraries of its own flow at the corner. The
# node reads its tiles' views and the SRAM's typical view at both corners.
view_libs_iqr_tile_ss = $(LIB_FILES)
view_libs_iqr_tile_ff = $(FAST_LIB_FILES)
view_libs_iqr_node_ss = $(LIB_FILES) $(SRAM_LIB) $(TILE)/iqr_tile_ss.lib
view_libs_iqr_node_ff = $(FAST_LIB_FILES) $(SRAM_LIB) $(TILE)/iqr_tile_ff.lib

view_corner = $(word 1,$(subst _, ,$(1)))
view_mode = $(word 2,$(subst _, ,$(1)))

# One session of scripts/timing_views.tcl, with the view's Liberty or the
# netlist's parasitics as the last argument:
# $(call time_view,LEVEL,view|netlist,CORNER_MODE,NETLIST,TOP,LIBERTY|SPEF)
define time_view
	@mkdir -p $(@D)
	@echo "timing views: $(1) $(2) $(3)"
	@VIEW_LEVEL=$(1) TIMING_SOURCE=$(2) TIMING_CORNER=$(call view_corner,$(3)) TIMING_MODE=$(call view_mode,$(3)) \
	TIMING_LIBS="$(strip $(view_libs_$(1)_$(call view_corner,$(3))) $(if $(filter view,$(2)),$(6)))" \
	TIMING_SPEF=$(if $(filter netlist,$(2)),$(6)) TIMING_NETLIST=$(4) TIMING_TOP=$(5) \
	TIMING_SDC=$(VIEW_CONSTRAINTS)/$(1).$(call view_mode,$(3)).sdc TIMING_REPORT=$@ \
	sta -no_splash -threads $(THREADS) -exit scripts/timing_views.tcl > $(@:.txt=.log) 2>&1 \
		|| { tail -20 $(@:.txt=.log); exit 1; }
endef

# timing views: each level's view as one cell in a wrapper with the level's ports
$(VIEW_CHECKS)/iqr_tile/wrapper.v: $(TILE)/final.v $(TILE)/iqr_tile_ss.lib scripts/check_timing_views.py
	@mkdir -p $(@D)
	python3 scripts/check_timing_views.py wrapper --netlist $< --top iqr_tile --liberty $(TILE)/iqr_tile_ss.lib --out $@
$(VIEW_CHECKS)/iqr_node/wrapper.v: $(VIEW_NODE)/final.v $(VIEW_NODE)/iqr_node_ss.lib scripts/check_timing_views.py
	@mkdir -p $(@D)
	python3 scripts/check_timing_views.py wrapper --netlist $< --top iqr_node --liberty $(VIEW_NODE)/iqr_node_ss.lib --out $@

TILE_VIEW_TIMING := $(foreach run,$(VIEW_RUNS),$(VIEW_CHECKS)/iqr_tile/view_$(run).txt)
TILE_NETLIST_TIMING := $(foreach run,$(VIEW_RUNS),$(VIEW_CHECKS)/iqr_tile/netlist_$(run).txt)
NODE_VIEW_TIMING := $(foreach run,$(VIEW_RUNS),$(VIEW_CHECKS)/iqr_node/view_$(run).txt)
NODE_NETLIST_TIMING := $(foreach run,$(VIEW_RUNS),$(VIEW_CHECKS)/iqr_node/netlist_$(run).txt)

$(TILE_VIEW_TIMING): $(VIEW_CHECKS)/iqr_tile/view_%.txt: $(VIEW_CHECKS)/iqr_tile/wrapper.v \
		$(TILE)/iqr_tile_ss.lib $(TILE)/iqr_tile_ff.lib $(wildcard $(VIEW_CONSTRAINTS)/iqr_tile.*.sdc) $(VIEW_TIMING)
	$(call time_view,iqr_tile,view,$*,$<,iqr_tile_view,$(TILE)/iqr_tile_$(call view_corner,$*).lib)
$(TILE_NETLIST_TIMING): $(VIEW_CHECKS)/iqr_tile/netlist_%.txt: $(TILE)/final.v $(TILE)/final.spef \
		$(wildcard $(VIEW_CONSTRAINTS)/iqr_tile.*.sdc) $(VIEW_TIMING)
	$(call time_view,iqr_tile,netlist,$*,$<,iqr_tile,$(TILE)/final.spef)

$(NODE_VIEW_TIMING): $(VIEW_CHECKS)/iqr_node/view_%.txt: $(VIEW_CHECKS)/iqr_node/wrapper.v \
		$(VIEW_NODE)/iqr_node_ss.lib $(VIEW_NODE)/iqr_node_ff.lib $(TILE)/iqr_tile_ss.lib $(TILE)/iqr_tile_ff.lib \
		$(wildcard $(VIEW_CONSTRAINTS)/iqr_node.*.sdc) $(VIEW_TIMING)
	$(call time_view,iqr_node,view,$*,$<,iqr_node_view,$(VIEW_NODE)/iqr_node_$(call view_corner,$*).lib)
$(NODE_NETLIST_TIMING): $(VIEW_CHECKS)/iqr_node/netlist_%.txt: $(VIEW_NODE)/final.v $(VIEW_NODE)/final.spef \
		$(TILE)/iqr_tile_ss.lib $(TILE)/iqr_tile_ff.lib $(wildcard $(VIEW_CONSTRAINTS)/iqr_node.*.sdc) $(VIEW_TIMING)
	$(call time_view,iqr_node,netlist,$*,$<,iqr_node,$(VIEW_NODE)/final.spef)

$(VIEW_CHECKS)/iqr_tile/timing.txt: $(TILE_VIEW_TIMING) $(TILE_NETLIST_TIMING) $(VIEW_KNOWN)
	python3 scripts/check_timing_views.py compare --level iqr_tile --known $(VIEW_KNOWN) --tolerance $(VIEW_TOLERANCE) \
		--out $@.new $(filter $(VIEW_CHECKS)/%,$^) && mv $@.new $@
$(VIEW_CHECKS)/iqr_node/timing.txt: $(NODE_VIEW_TIMING) $(NODE_NETLIST_TIMING) $(VIEW_KNOWN)
	python3 scripts/check_timing_views.py compare --level iqr_node --known $(VIEW_KNOWN) --tolerance $(VIEW_TOLERANCE) \
		--out $@.new $(filter $(VIEW_CHECKS)/%,$^) && mv $@.new $@

# An SS view with a setup time 20 ps longer at one pin, on which the check
# must fail: the tile's at stall, or the node's at rst_n. It is timed at SS
# in the functional mode only. The pin must carry the worst setup of its
# interface, because the check compares interfaces and not pins.
BAD_VIEW_LEVEL := iqr_tile
BAD_VIEW_PIN := stall
BAD_VIEW_INTERFACE := stall
view_folder_iqr_tile = $(TILE)
view_folder_iqr_node = $(VIEW_NODE)

$(VIEW_CHECKS)/bad/$(BAD_VIEW_LEVEL)_ss.lib: $(view_folder_$(BAD_VIEW_LEVEL))/$(BAD_VIEW_LEVEL)_ss.lib \
		scripts/check_timing_views.py
	@mkdir -p $(@D)
	python3 scripts/check_timing_views.py shift --pin $(BAD_VIEW_PIN) --timing-type setup_rising --ps 20 $< $@
$(VIEW_CHECKS)/bad/view_ss_func.txt: $(VIEW_CHECKS)/bad/$(BAD_VIEW_LEVEL)_ss.lib $(VIEW_CHECKS)/$(BAD_VIEW_LEVEL)/wrapper.v \
		$(VIEW_TIMING)
	$(call time_view,$(BAD_VIEW_LEVEL),view,ss_func,$(VIEW_CHECKS)/$(BAD_VIEW_LEVEL)/wrapper.v,$(BAD_VIEW_LEVEL)_view,$<)

# abstract of the node against its final layout
$(VIEW_CHECKS)/abstract.txt: $(VIEW_NODE)/iqr_node.lef $(VIEW_NODE)/final.def $(VIEW_NODE)/iqr_node.gds scripts/check_abstract.py
	@mkdir -p $(@D)
	$(GDS_PYTHON) scripts/check_abstract.py --lef $< --def $(VIEW_NODE)/final.def --gds $(VIEW_NODE)/iqr_node.gds \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt --macro iqr_node --out $@.new && mv $@.new $@

# The node's abstract with channel_row_valid 1 um north, on which the check must fail
MOVE_PIN = $$1 == "PIN" && $$2 == pin { inside = 1 } inside && $$1 == "RECT" { $$3 += 1; $$5 += 1 } \
	$$1 == "END" && $$2 == pin { inside = 0 } { print }
$(VIEW_CHECKS)/bad/iqr_node.lef: $(VIEW_NODE)/iqr_node.lef
	@mkdir -p $(@D)
	awk -v pin=channel_row_valid '$(MOVE_PIN)' $< > $@

.PHONY: check-timing-views check-timing-views-bad check-abstract check-abstract-bad handoff-manifest
check-timing-views: $(foreach level,$(VIEW_LEVELS),$(VIEW_CHECKS)/$(level)/timing.txt)
	@cat $^

# The bad inputs pass only if the check ran to its report and failed there.
check-timing-views-bad: $(VIEW_CHECKS)/bad/view_ss_func.txt $(VIEW_CHECKS)/$(BAD_VIEW_LEVEL)/netlist_ss_func.txt
	@rm -f $(VIEW_CHECKS)/bad/timing.txt
	@$(call must_fail,check-timing-views-bad,python3 scripts/check_timing_views.py compare --level $(BAD_VIEW_LEVEL) \
		--known $(VIEW_KNOWN) --runs ss_func --tolerance $(VIEW_TOLERANCE) --out $(VIEW_CHECKS)/bad/timing.txt $^,\
		$(VIEW_CHECKS)/bad/timing.log,$(VIEW_CHECKS)/bad/timing.txt,^$(BAD_VIEW_LEVEL)  $(BAD_VIEW_INTERFACE) .* setup .* FAIL)

check-abstract: $(VIEW_CHECKS)/abstract.txt
	@cat $<

check-abstract-bad: $(VIEW_CHECKS)/bad/iqr_node.lef $(VIEW_NODE)/final.def $(VIEW_NODE)/iqr_node.gds
	@rm -f $(VIEW_CHECKS)/bad/abstract.txt
	@$(call must_fail,check-abstract-bad,$(GDS_PYTHON) scripts/check_abstract.py --lef $< --def $(VIEW_NODE)/final.def \
		--gds $(VIEW_NODE)/iqr_node.gds --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --macro iqr_node \
		--out $(VIEW_CHECKS)/bad/abstract.txt,$(VIEW_CHECKS)/bad/abstract.log,$(VIEW_CHECKS)/bad/abstract.txt,^FAIL  pin shapes)

# manifest of the hand-off, each file with the stage log beside it
handoff: handoff-manifest
handoff-manifest: $(HANDOFF_FILES) scripts/manifest.py
	@mkdir -p $(BUILD)/handoff
	python3 scripts/manifest.py --out $(BUILD)/handoff/manifest.txt $(HANDOFF_FILES)
