# Spare cell checks and the abstracts against release 1.1's, included by the Makefile after flow/node/node.mk

SPARE_CHECKS := $(BUILD)/checks/spares
SPARE_BAD := $(BUILD)/checks/spares_bad
SPARE_SCRIPTS := scripts/check_spares.py scripts/layout_data.py scripts/check_floorplan.py

# Layouts and abstracts read here. A run can point them at copies.
SPARE_TILE_PLACED ?= $(TILE)/placed.def
SPARE_TILE_FINAL ?= $(TILE)/final.def
SPARE_NODE_PLACED ?= $(NODE)/placed.def
SPARE_NODE_FINAL ?= $(NODE)/final.def
SPARE_TILE_LEF ?= $(TILE_LEF)
COMPARE_TILE_LEF ?= $(TILE)/iqr_tile.lef
COMPARE_NODE_LEF ?= $(NODE)/iqr_node.lef

# $(call check_spares,LEVEL,DEF,REPORT[,MORE OPTIONS])
check_spares = python3 scripts/check_spares.py $(1) --def $(2) --settings flow/$(1)/config.mk \
	--lef $(LEF_FILES) $(if $(filter node,$(1)),$(SRAM_LEF) $(SPARE_TILE_LEF)) --out $(3) $(4)

.PHONY: check-tile-spares-placed check-spares check-spares-bad compare-lef compare-lef-bad spare-pictures

check-tile-spares-placed: $(SPARE_TILE_PLACED) $(SPARE_SCRIPTS) flow/tile/config.mk
	@mkdir -p $(SPARE_CHECKS)
	$(call check_spares,tile,$(SPARE_TILE_PLACED),$(SPARE_CHECKS)/iqr_tile_placed.txt)

# Both levels run even if the first fails.
check-spares: $(SPARE_TILE_FINAL) $(SPARE_TILE_PLACED) $(SPARE_NODE_FINAL) $(SPARE_NODE_PLACED) $(SPARE_TILE_LEF) \
		$(SPARE_SCRIPTS) flow/tile/config.mk flow/node/config.mk
	@mkdir -p $(SPARE_CHECKS)
	@failed=""; \
	$(call check_spares,tile,$(SPARE_TILE_FINAL),$(SPARE_CHECKS)/iqr_tile.txt,--placed $(SPARE_TILE_PLACED)) \
		|| failed="$$failed iqr_tile"; \
	$(call check_spares,node,$(SPARE_NODE_FINAL),$(SPARE_CHECKS)/iqr_node.txt,--placed $(SPARE_NODE_PLACED)) \
		|| failed="$$failed iqr_node"; \
	if [ -n "$$failed" ]; then echo "check-spares: failed:$$failed"; exit 1; fi

# bad tile layouts, each one text edit away from the final DEF
SPARE_BAD_CASES := removed_gate moved_group placed_flop crossed_tie
spare_bad_item_removed_gate := group composition
spare_bad_item_moved_group := groups at the planned points
spare_bad_item_placed_flop := spare cells FIXED
spare_bad_item_crossed_tie := gate inputs on their group's ties

# The NAND of group 5 goes, with its pins on the tie net and one from the
# component count, so that the DEF still reads.
REMOVE_GATE = /^COMPONENTS [0-9]+ ;$$/ { $$2 -= 1 } $$1 == "-" && $$2 == cell { next } \
	{ gsub(" \\( " cell " [A-Z0-9]+ \\)", ""); print }
# group 7 moved 25 um east
MOVE_GROUP = /^COMPONENTS / { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	inside && $$1 == "-" && index($$2, group) == 1 { $$7 += 25000 } { print }

$(SPARE_BAD)/removed_gate.def: $(SPARE_TILE_FINAL)
	@mkdir -p $(@D)
	awk -v cell=spare_g005_02_nand2x1 '$(REMOVE_GATE)' $< > $@
$(SPARE_BAD)/moved_group.def: $(SPARE_TILE_FINAL)
	@mkdir -p $(@D)
	awk -v group=spare_g007_ '$(MOVE_GROUP)' $< > $@
$(SPARE_BAD)/placed_flop.def: $(SPARE_TILE_FINAL)
	@mkdir -p $(@D)
	sed -E 's/^( *- spare_g003_00_sdfhx1 .*)\+ FIXED /\1+ PLACED /' $< > $@
# An input of group 4's NOR on group 5's low tie
$(SPARE_BAD)/crossed_tie.def: $(SPARE_TILE_FINAL)
	@mkdir -p $(@D)
	sed -e 's/ ( spare_g004_03_nor2x1 A )//' -e 's/^\( *- spare_g005_low\) /\1 ( spare_g004_03_nor2x1 A ) /' $< > $@

# Each bad layout passes only if the check ran to its report and failed on
# the item that the edit breaks.
$(SPARE_BAD)/%.txt: $(SPARE_BAD)/%.def $(SPARE_SCRIPTS) flow/tile/config.mk
	@rm -f $@ $@.new
	@$(call must_fail,check-spares-bad: $*,$(call check_spares,tile,$<,$@.new),$(SPARE_BAD)/$*.log,$@.new,^FAIL  $(spare_bad_item_$*):)
	@mv $@.new $@

# A bad node layout: group 42 of the north strip moved 30 um south, over
# the tile array's top row.
NODE_MOVED_GROUP_ITEM := ^FAIL  groups in the strips around the array, none in a channel:
MOVE_GROUP_SOUTH = /^COMPONENTS / { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	inside && $$1 == "-" && index($$2, group) == 1 { $$8 -= 30000 } { print }
$(SPARE_BAD)/node_moved_group.def: $(SPARE_NODE_FINAL)
	@mkdir -p $(@D)
	awk -v group=spare_g042_ '$(MOVE_GROUP_SOUTH)' $< > $@
$(SPARE_BAD)/node_moved_group.txt: $(SPARE_BAD)/node_moved_group.def $(SPARE_TILE_LEF) $(SPARE_SCRIPTS) flow/node/config.mk
	@rm -f $@ $@.new
	@$(call must_fail,check-spares-bad: node_moved_group,$(call check_spares,node,$<,$@.new),$(SPARE_BAD)/node_moved_group.log,$@.new,$(NODE_MOVED_GROUP_ITEM))
	@mv $@.new $@

check-spares-bad: $(foreach case,$(SPARE_BAD_CASES),$(SPARE_BAD)/$(case).txt) $(SPARE_BAD)/node_moved_group.txt

# Abstracts of this release against release 1.1's, from RELEASE_1_1_VIEWS:
# by default the copies that release-1-1-lefs writes (below).
LEF_COMPARE := $(BUILD)/checks/compare_lef
RELEASE_1_1_CASES := tests/cases/release_1_1
RELEASE_1_1_VIEWS ?= $(RELEASE_1_1_CASES)

compare-lef: $(COMPARE_TILE_LEF) $(COMPARE_NODE_LEF) scripts/compare_lef.py
	@for lef in iqr_tile.lef iqr_node.lef; do \
		if [ ! -f "$(RELEASE_1_1_VIEWS)/$$lef" ]; then echo "compare-lef: no $$lef in $(RELEASE_1_1_VIEWS)"; exit 1; fi; done
	@echo "compare-lef: against release 1.1's abstracts in $(RELEASE_1_1_VIEWS)"
	@failed=""; \
	python3 scripts/compare_lef.py $(RELEASE_1_1_VIEWS)/iqr_tile.lef $(COMPARE_TILE_LEF) || failed="$$failed iqr_tile"; \
	python3 scripts/compare_lef.py $(RELEASE_1_1_VIEWS)/iqr_node.lef $(COMPARE_NODE_LEF) || failed="$$failed iqr_node"; \
	if [ -n "$$failed" ]; then echo "compare-lef: differ:$$failed"; exit 1; fi

# Release 1.1's abstracts, committed under tests/cases/release_1_1 so that
# compare-lef runs in any checkout. release-1-1-lefs builds them again from
# commit RELEASE_1_1_COMMIT (an archive of it, built by its own Makefile in
# a folder of its own) with the comment lines dropped and a header of ours,
# and fails unless they equal the committed copies byte for byte;
# RELEASE_1_1_UPDATE=1 writes them instead. It fails where git lacks the commit.
RELEASE_1_1_COMMIT := 438d360
RELEASE_1_1_BUILD := $(BUILD)/release_1_1
RELEASE_1_1_UPDATE :=

.PHONY: release-1-1-lefs
release-1-1-lefs:
	@git cat-file -e $(RELEASE_1_1_COMMIT)^{commit} 2> /dev/null \
		|| { echo "release-1-1-lefs: commit $(RELEASE_1_1_COMMIT) is not in this checkout"; exit 1; }
	rm -rf $(RELEASE_1_1_BUILD)
	mkdir -p $(RELEASE_1_1_BUILD)/src
	git archive $(RELEASE_1_1_COMMIT) | tar -x -C $(RELEASE_1_1_BUILD)/src
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -C $(RELEASE_1_1_BUILD)/src \
		build/iqr_tile/iqr_tile.lef build/iqr_node/iqr_node.lef > $(RELEASE_1_1_BUILD)/build.log 2>&1 \
		|| { tail -20 $(RELEASE_1_1_BUILD)/build.log; echo "release-1-1-lefs: the build of commit $(RELEASE_1_1_COMMIT) failed"; exit 1; }
	@for level in tile node; do \
		{ echo "# Release 1.1's abstract of iqr_$$level, as commit $(RELEASE_1_1_COMMIT) builds it, comment lines dropped."; \
		  echo "# Generated by make release-1-1-lefs (scripts/spares.mk); do not edit."; \
		  grep -v '^#' $(RELEASE_1_1_BUILD)/src/build/iqr_$$level/iqr_$$level.lef; } > $(RELEASE_1_1_BUILD)/iqr_$$level.lef; \
	done
	@if [ "$(RELEASE_1_1_UPDATE)" = 1 ]; then \
		mkdir -p $(RELEASE_1_1_CASES); cp $(RELEASE_1_1_BUILD)/iqr_tile.lef $(RELEASE_1_1_BUILD)/iqr_node.lef $(RELEASE_1_1_CASES)/; \
		echo "release-1-1-lefs: wrote $(RELEASE_1_1_CASES)"; \
	else \
		failed=""; \
		for lef in iqr_tile.lef iqr_node.lef; do \
			cmp $(RELEASE_1_1_BUILD)/$$lef $(RELEASE_1_1_CASES)/$$lef || failed="$$failed $$lef"; done; \
		if [ -n "$$failed" ]; then echo "release-1-1-lefs: differ from $(RELEASE_1_1_CASES):$$failed"; exit 1; fi; \
		echo "release-1-1-lefs: $(RELEASE_1_1_CASES) holds commit $(RELEASE_1_1_COMMIT)'s abstracts"; \
	fi

# The tile's abstract with clk 1 um north (views.mk's MOVE_PIN), against the abstract itself
$(LEF_COMPARE)/moved_pin.lef: $(COMPARE_TILE_LEF)
	@mkdir -p $(@D)
	awk -v pin=clk '$(MOVE_PIN)' $< > $@

compare-lef-bad: $(LEF_COMPARE)/moved_pin.lef $(COMPARE_TILE_LEF) scripts/compare_lef.py
	@$(call must_fail,compare-lef-bad,python3 scripts/compare_lef.py $(COMPARE_TILE_LEF) $<,$(LEF_COMPARE)/moved_pin.txt,$(LEF_COMPARE)/moved_pin.txt,^FAIL  pin clk of iqr_tile: shapes)

# Pictures of where the spare groups stand, for runs/ (spare groups red,
# their clock buffers yellow)
spare-pictures: runs/iqr_tile_spares.png runs/iqr_node_spares.png
runs/iqr_tile_spares.png: $(SPARE_TILE_FINAL) scripts/spare_picture.py scripts/layout_data.py
	python3 scripts/spare_picture.py --def $< --lef $(LEF_FILES) \
		--comment "generated by make spare-pictures from $<" $@
runs/iqr_node_spares.png: $(SPARE_NODE_FINAL) $(SPARE_TILE_LEF) scripts/spare_picture.py scripts/layout_data.py
	python3 scripts/spare_picture.py --def $< --lef $(LEF_FILES) $(SRAM_LEF) $(SPARE_TILE_LEF) \
		--comment "generated by make spare-pictures from $<" $@

# Every spare keeps dont_touch in each level's final database, so that a
# metal-only change finds them as placed. The bad case clears one in a copy.
SPARE_TILE_DATABASE ?= $(TILE)/final.odb
SPARE_NODE_DATABASE ?= $(NODE)/final.odb
DONT_TOUCH_SCRIPT := flow/common/spare_dont_touch.tcl

.PHONY: check-spares-dont-touch check-spares-dont-touch-bad
check-spares-dont-touch: $(SPARE_TILE_DATABASE) $(SPARE_NODE_DATABASE) $(DONT_TOUCH_SCRIPT)
	@mkdir -p $(SPARE_CHECKS)
	@failed=""; \
	for level in tile node; do \
		database=$$( [ $$level = tile ] && echo $(SPARE_TILE_DATABASE) || echo $(SPARE_NODE_DATABASE) ); \
		$(call odb_session,$(DONT_TOUCH_SCRIPT),DATABASE=$$database,$(SPARE_CHECKS)/dont_touch_$$level.log) \
			|| failed="$$failed $$level"; \
		grep -E "^(PASS|FAIL)  spares with dont_touch" $(SPARE_CHECKS)/dont_touch_$$level.log \
			|| { echo "check-spares-dont-touch: no verdict for the $$level"; failed="$$failed $$level"; }; \
	done; \
	if [ -n "$$failed" ]; then echo "check-spares-dont-touch: failed:$$failed"; exit 1; fi

check-spares-dont-touch-bad: $(SPARE_TILE_DATABASE) $(DONT_TOUCH_SCRIPT)
	@mkdir -p $(SPARE_BAD)
	@rm -f $(SPARE_BAD)/cleared.odb $(SPARE_BAD)/dont_touch_bad.log
	@$(call odb_session,$(DONT_TOUCH_SCRIPT),DATABASE=$(SPARE_TILE_DATABASE) CLEAR_ONE=spare_g004_03_nor2x1 \
		COPY=$(SPARE_BAD)/cleared.odb,$(SPARE_BAD)/dont_touch_copy.log)
	@if $(call odb_session,$(DONT_TOUCH_SCRIPT),DATABASE=$(SPARE_BAD)/cleared.odb,$(SPARE_BAD)/dont_touch_bad.log); then \
		echo "check-spares-dont-touch-bad: the check passed a spare without dont_touch"; exit 1; fi
	@grep -q "^FAIL  spares with dont_touch: [0-9]* of [0-9]*" $(SPARE_BAD)/dont_touch_bad.log || \
		{ echo "check-spares-dont-touch-bad: failed, but not on dont_touch"; exit 1; }
	@echo "check-spares-dont-touch-bad: the check failed on the cleared spare, as it must: $$(grep -m1 "^FAIL  spares with dont_touch" $(SPARE_BAD)/dont_touch_bad.log)"
