# Metal-only ECO scripts on the small cases of tests/cases/eco, included by the Makefile

ECO_CASES := tests/cases/eco
ECO_SCRIPT_CHECKS := $(BUILD)/checks/eco_scripts
ECO_CASE_LIBS := $(wildcard $(foreach group,SIMPLE INVBUF SEQ,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_RVT_SS_nldm_*.lib*))
ECO_CASE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef

# The cases stand for a tile-sized base: the old and changed netlists
# (base.v, changed.v), the change's template, the routed base (base.def),
# its rewired and rerouted copies, and the spare groups in settings.mk.
eco_points = python3 scripts/eco_points.py --old $(1) --new $(ECO_CASES)/changed.v --template $(ECO_CASES)/template.py \
	--lib $(ECO_CASE_LIBS) --settings $(ECO_CASES)/settings.mk --groups 0 1 --out $(2)/patch.txt --report $(2)/points.txt
eco_map = python3 scripts/eco_map.py --patch $(1) --def $(ECO_CASES)/base.def --settings $(ECO_CASES)/settings.mk \
	--lef $(ECO_CASE_LEFS) --reach 10 --flop-clock clk --out-assignment $(2)/assignment.tsv --out-rewire $(2)/rewire.txt
splice_routes = python3 scripts/splice_routes.py --base $(ECO_CASES)/rewired.def --routed $(1) \
	--nets $(ECO_CASES)/touched.txt --out $(2)/routed.def
layer_changes = python3 scripts/layer_changes.py $(ECO_CASES)/base.def $(1) --lef $(firstword $(ECO_CASE_LEFS)) --out $(2)
check_assignment = python3 scripts/check_spares.py tile --def $(1) --settings $(ECO_CASES)/settings.mk \
	--lef $(ECO_CASE_LEFS) --assignment $(2) --out $(3)

# the kit files that the cases read
eco-case-kit:
	@test "$(words $(ECO_CASE_LIBS))" = 3 || { echo "eco-scripts: Liberty files missing under $(PLATFORM_DIR)"; exit 1; }
	@for lef in $(ECO_CASE_LEFS); do test -f $$lef || { echo "eco-scripts: missing $$lef"; exit 1; }; done

# Each good case must pass and give exactly the expected file.
ECO_GOOD := $(ECO_SCRIPT_CHECKS)/good
eco-scripts: eco-case-kit
	@rm -rf $(ECO_GOOD) && mkdir -p $(ECO_GOOD)
	$(call eco_points,$(ECO_CASES)/base.v,$(ECO_GOOD)) > $(ECO_GOOD)/points.log
	diff $(ECO_CASES)/patch.txt $(ECO_GOOD)/patch.txt
	grep "^eco_points: 4 gates, 1 moves, matches the new netlist" $(ECO_GOOD)/points.log
	$(call eco_map,$(ECO_CASES)/patch.txt,$(ECO_GOOD)) > $(ECO_GOOD)/map.log
	diff $(ECO_CASES)/assignment.tsv $(ECO_GOOD)/assignment.tsv
	diff $(ECO_CASES)/rewire.txt $(ECO_GOOD)/rewire.txt
	$(call splice_routes,$(ECO_CASES)/route_scratch.def,$(ECO_GOOD))
	diff $(ECO_CASES)/routed.def $(ECO_GOOD)/routed.def
	$(call layer_changes,$(ECO_CASES)/routed.def,$(ECO_GOOD)/layer_changes.txt) > /dev/null
	diff $(ECO_CASES)/layer_changes.txt $(ECO_GOOD)/layer_changes.txt
	$(call check_assignment,$(ECO_CASES)/routed.def,$(ECO_CASES)/assignment.tsv,$(ECO_GOOD)/spares.txt) > /dev/null
	grep "^PASS  spares in use wired as listed: 10 pins of 4 spares" $(ECO_GOOD)/spares.txt
	grep -q "^check_spares: 0 failed" $(ECO_GOOD)/spares.txt
	@echo "eco-scripts: every script passed its case with the expected output"

# Bad cases, each one edit away from a good input. A case passes only if
# its script exits non-zero with the message of that edit, so that a crash
# or a missing file does not count.
ECO_BAD := $(ECO_SCRIPT_CHECKS)/bad
ECO_BAD_CASES := points map splice layers spares_other_net spares_untied

# the base with the old AND's NAND turned into a NOR
$(ECO_BAD)/points/base.v: $(ECO_CASES)/base.v
	@mkdir -p $(@D)
	sed 's/^\( *\)NAND2x1_ASAP7_75t_R u_ab_n /\1NOR2x1_ASAP7_75t_R u_ab_n /' $< > $@
	! cmp -s $< $@
eco_bad_run_points = $(call eco_points,$(ECO_BAD)/points/base.v,$(ECO_BAD)/points)
eco_bad_says_points := eco_points: the patch leaves 1 items unlike the new netlist

# a third NAND2 in the patch, for which both groups hold none
$(ECO_BAD)/map/patch.txt: $(ECO_CASES)/patch.txt
	@mkdir -p $(@D)
	{ cat $<; echo "gate eco_nand2_3 NAND2 Y=eco_nand2_3_y A=ab_n B=c_buf"; } > $@
eco_bad_run_map = $(call eco_map,$(ECO_BAD)/map/patch.txt,$(ECO_BAD)/map)
eco_bad_says_map := eco_map: no free NAND2x1_ASAP7_75t_R left for eco_nand2_

# the router's copy of a touched net without one of its pins
$(ECO_BAD)/splice/route_scratch.def: $(ECO_CASES)/route_scratch.def
	@mkdir -p $(@D)
	sed 's/^\( *- eco_nand2_2_y .*\) ( out_y A )/\1/' $< > $@
	! cmp -s $< $@
eco_bad_run_splice = $(call splice_routes,$(ECO_BAD)/splice/route_scratch.def,$(ECO_BAD)/splice)
eco_bad_says_splice := splice_routes: net eco_nand2_2_y has other connections in

# a via that neither the DEF nor the technology LEF defines
$(ECO_BAD)/layers/routed.def: $(ECO_CASES)/routed.def
	@mkdir -p $(@D)
	sed '/^ *- eco_nand2_1_y /,/;$$/s/VIA12/VIA99/' $< > $@
	! cmp -s $< $@
eco_bad_run_layers = $(call layer_changes,$(ECO_BAD)/layers/routed.def,$(ECO_BAD)/layers/layer_changes.txt)
eco_bad_says_layers := layer_changes: .*net eco_nand2_1_y: unknown via or keyword VIA99

# the assignment with its first pin put on another net
$(ECO_BAD)/spares_other_net/assignment.tsv: $(ECO_CASES)/assignment.tsv
	@mkdir -p $(@D)
	awk -F'\t' -v OFS='\t' 'NR == 2 { sub(/=[^ ]+/, "=ab_n", $$9) } { print }' $< > $@
	! cmp -s $< $@
eco_bad_run_spares_other_net = $(call check_assignment,$(ECO_CASES)/routed.def,$(ECO_BAD)/spares_other_net/assignment.tsv,\
	$(ECO_BAD)/spares_other_net/spares.txt)
eco_bad_says_spares_other_net := ^FAIL  spares in use wired as listed:

# the ECO'd layout with an unused inverter's input taken off its tie
$(ECO_BAD)/spares_untied/routed.def: $(ECO_CASES)/routed.def
	@mkdir -p $(@D)
	sed -e 's/ ( spare_g001_02_invx1 A )//' -e 's/^\( *- ab ( u_ab Y )\)/\1 ( spare_g001_02_invx1 A )/' $< > $@
	grep -q "^ *- ab ( u_ab Y ) ( spare_g001_02_invx1 A )" $@
eco_bad_run_spares_untied = $(call check_assignment,$(ECO_BAD)/spares_untied/routed.def,$(ECO_CASES)/assignment.tsv,\
	$(ECO_BAD)/spares_untied/spares.txt)
eco_bad_says_spares_untied := ^FAIL  gate inputs on their group's ties:

ECO_BAD_INPUTS := $(ECO_BAD)/points/base.v $(ECO_BAD)/map/patch.txt $(ECO_BAD)/splice/route_scratch.def \
	$(ECO_BAD)/layers/routed.def $(ECO_BAD)/spares_other_net/assignment.tsv $(ECO_BAD)/spares_untied/routed.def

# The spare check's cases must fail on their own item alone.
$(ECO_BAD)/%.txt: eco-case-kit $(ECO_BAD_INPUTS) FORCE
	@rm -f $@ && mkdir -p $(ECO_BAD)/$*
	@if $(eco_bad_run_$*) > $(ECO_BAD)/$*/log.txt 2>&1; then echo "eco-scripts-bad: $* passed"; exit 1; fi
	@grep -q "$(eco_bad_says_$*)" $(ECO_BAD)/$*/log.txt \
		|| { tail -5 $(ECO_BAD)/$*/log.txt; echo "eco-scripts-bad: $* failed, but not with \"$(eco_bad_says_$*)\""; exit 1; }
	@if [ "$(filter spares_%,$*)" ]; then test "$$(grep -c '^FAIL' $(ECO_BAD)/$*/log.txt)" = 1 \
		|| { echo "eco-scripts-bad: $* failed on more than its own item"; exit 1; }; fi
	@grep -m1 "$(eco_bad_says_$*)" $(ECO_BAD)/$*/log.txt > $@
	@echo "eco-scripts-bad: $* failed as it must: $$(cat $@)"

eco-scripts-bad: $(foreach case,$(ECO_BAD_CASES),$(ECO_BAD)/$(case).txt)
	@echo "eco-scripts-bad: all $(words $(ECO_BAD_CASES)) bad cases failed as they must"

.PHONY: eco-case-kit eco-scripts eco-scripts-bad
