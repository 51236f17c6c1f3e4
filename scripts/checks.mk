# Scan shift and reset checks of the gate netlists, included by the Makefile

CHECKS := $(BUILD)/checks
CELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
MACRO_MODELS := rtl/model/fakeram_256x128.v
CHECK_SCRIPTS := scripts/gate_netlist.py scripts/gate_cells.py scripts/scan_chains.py scripts/scan_sim.py \
	scripts/xcheck.py scripts/checks.mk tools/checks.mk

include tools/checks.mk

# The node is simulated with the tile netlist in each of its 16 places.
TILE_CHECK_NETLIST ?= $(TILE)/placed.v
NODE_CHECK_NETLIST ?= $(NODE)/placed.v
TILE_CHECKS := $(CHECKS)/iqr_tile
NODE_CHECKS := $(CHECKS)/iqr_node

# Resets are held from time 0 and the outputs are checked at every falling
# edge of clk for the time given after release. At the node this covers the
# configuration transfer and the APB side coming out of reset.
TILE_XCHECK := --top iqr_tile --reset-ns 16 --after-ns 64 --outputs term_valid term_unload_valid
NODE_XCHECK := --top iqr_node --reset-ns 100 --after-ns 400 \
	--outputs channel_row_ready chain_in_credit chain_out_valid chain_out_first apb_pready apb_pslverr

$(TILE_CHECKS)/netlist.hash: $(TILE_CHECK_NETLIST) FORCE
	$(call stamp,$@,$(TILE_CHECK_NETLIST) $(CHECK_SCRIPTS) $(CELL_MODELS),$(TILE_XCHECK))
$(NODE_CHECKS)/netlist.hash: $(NODE_CHECK_NETLIST) $(TILE_CHECK_NETLIST) FORCE
	$(call stamp,$@,$(NODE_CHECK_NETLIST) $(TILE_CHECK_NETLIST) $(CHECK_SCRIPTS) $(CELL_MODELS) $(MACRO_MODELS),$(NODE_XCHECK))

# Every step reads its own copy of the netlists, to avoid mixing two
# versions while the layout is being rerun.
$(TILE_CHECKS)/iqr_tile.v: $(TILE_CHECKS)/netlist.hash
	@cp $(TILE_CHECK_NETLIST) $@
$(NODE_CHECKS)/iqr_node.v: $(NODE_CHECKS)/netlist.hash
	@cp $(NODE_CHECK_NETLIST) $@
$(NODE_CHECKS)/iqr_tile.v: $(NODE_CHECKS)/netlist.hash
	@cp $(TILE_CHECK_NETLIST) $@

# models of the LVT, SLVT and physical cells
$(TILE_CHECKS)/cells.v: $(TILE_CHECKS)/iqr_tile.v
	@python3 scripts/gate_cells.py $(TILE_CHECKS)/iqr_tile.v --cells $(CELL_MODELS) --out $@
$(NODE_CHECKS)/cells.v: $(NODE_CHECKS)/iqr_node.v $(NODE_CHECKS)/iqr_tile.v
	@python3 scripts/gate_cells.py $(NODE_CHECKS)/iqr_node.v $(NODE_CHECKS)/iqr_tile.v --cells $(CELL_MODELS) \
		--models $(MACRO_MODELS) --out $@

# chains traced in the netlist
$(TILE_CHECKS)/chains.json: $(TILE_CHECKS)/iqr_tile.v
	@python3 scripts/scan_chains.py $(TILE_CHECKS)/iqr_tile.v --top iqr_tile --cells $(CELL_MODELS) --out $@
$(NODE_CHECKS)/chains.json: $(NODE_CHECKS)/iqr_node.v $(NODE_CHECKS)/iqr_tile.v
	@python3 scripts/scan_chains.py $(NODE_CHECKS)/iqr_node.v --top iqr_node --cells $(CELL_MODELS) $(MACRO_MODELS) \
		--block iqr_tile $(NODE_CHECKS)/iqr_tile.v --out $@

# shift through every chain
$(TILE_CHECKS)/scan.pass: $(TILE_CHECKS)/chains.json $(TILE_CHECKS)/cells.v
	@python3 scripts/scan_sim.py bench --chains $< --clocks clk --out $(TILE_CHECKS)/scan
	$(call simulate,scan_bench,$(TILE_CHECKS)/scan/scan_bench.sv $(TILE_CHECKS)/iqr_tile.v $(TILE_CHECKS)/cells.v,$(TILE_CHECKS)/scan/sim.log)
	@python3 scripts/scan_sim.py check --chains $< --trace $(TILE_CHECKS)/scan/trace.txt --report $(TILE_CHECKS)/scan/result.txt
	@touch $@

$(NODE_CHECKS)/scan.pass: $(NODE_CHECKS)/chains.json $(NODE_CHECKS)/cells.v
	@python3 scripts/scan_sim.py bench --chains $< --clocks clk pclk --out $(NODE_CHECKS)/scan
	$(call simulate,scan_bench,$(NODE_CHECKS)/scan/scan_bench.sv $(NODE_CHECKS)/iqr_node.v $(NODE_CHECKS)/iqr_tile.v \
		$(MACRO_MODELS) $(NODE_CHECKS)/cells.v,$(NODE_CHECKS)/scan/sim.log)
	@python3 scripts/scan_sim.py check --chains $< --trace $(NODE_CHECKS)/scan/trace.txt --report $(NODE_CHECKS)/scan/result.txt
	@touch $@

# control outputs after a reset from X
$(TILE_CHECKS)/xcheck.pass: $(TILE_CHECKS)/cells.v
	@python3 scripts/xcheck.py bench --netlist $(TILE_CHECKS)/iqr_tile.v --clock clk=1 --reset rst=1 \
		--out $(TILE_CHECKS)/xcheck $(TILE_XCHECK)
	$(call simulate,xcheck_bench,$(TILE_CHECKS)/xcheck/xcheck_bench.sv $(TILE_CHECKS)/iqr_tile.v $(TILE_CHECKS)/cells.v,$(TILE_CHECKS)/xcheck/sim.log)
	@python3 scripts/xcheck.py check --trace $(TILE_CHECKS)/xcheck/trace.txt --report $(TILE_CHECKS)/xcheck/result.txt \
		$(TILE_XCHECK)
	@touch $@

$(NODE_CHECKS)/xcheck.pass: $(NODE_CHECKS)/cells.v
	@python3 scripts/xcheck.py bench --netlist $(NODE_CHECKS)/iqr_node.v --clock clk=1 pclk=10 --reset rst_n=0 presetn=0 \
		--out $(NODE_CHECKS)/xcheck $(NODE_XCHECK)
	$(call simulate,xcheck_bench,$(NODE_CHECKS)/xcheck/xcheck_bench.sv $(NODE_CHECKS)/iqr_node.v $(NODE_CHECKS)/iqr_tile.v \
		$(MACRO_MODELS) $(NODE_CHECKS)/cells.v,$(NODE_CHECKS)/xcheck/sim.log)
	@python3 scripts/xcheck.py check --trace $(NODE_CHECKS)/xcheck/trace.txt --report $(NODE_CHECKS)/xcheck/result.txt \
		$(NODE_XCHECK)
	@touch $@

.PHONY: tile-scan-sim node-scan-sim tile-xcheck node-xcheck netlist-checks
tile-scan-sim: $(TILE_CHECKS)/scan.pass
node-scan-sim: $(NODE_CHECKS)/scan.pass
tile-xcheck: $(TILE_CHECKS)/xcheck.pass
node-xcheck: $(NODE_CHECKS)/xcheck.pass
netlist-checks: tile-scan-sim tile-xcheck node-scan-sim node-xcheck

# Worst slack by stage and interface, before repair at placement and on the
# routed layout with sign-off's extraction at SS
GAP := $(BUILD)/checks/gap
GAP_LEVELS := iqr_tile iqr_node
$(GAP)/%_final.txt: $(BUILD)/%/final.odb $(BUILD)/signoff/%/parasitics/SS.spef flow/common/gap_final.tcl flow/common/gap.tcl
	@mkdir -p $(@D)
	$(call layout,$*,flow/common/gap_final.tcl,final,_gap)
$(GAP)/%_final.txt: export GAP_SPEF = $(BUILD)/signoff/$*/parasitics/SS.spef
$(GAP)/%_final.txt: export GAP_REPORT = $@
$(GAP)/iqr_node_final.txt: private LIB_FILES += $(SRAM_LIB) $(TILE_LIB)

.PHONY: gap-tables
gap-tables: $(foreach level,$(GAP_LEVELS),$(GAP)/$(level)_final.txt $(BUILD)/$(level)/placed_gap.txt)
	@for level in $(GAP_LEVELS); do for stage in placed final; do \
		file=$$( [ $$stage = placed ] && echo $(BUILD)/$$level/placed_gap.txt || echo $(GAP)/$${level}_final.txt ); \
		echo "== $$level $$stage"; python3 scripts/gap_table.py $$level $$file --limit $$( [ $$stage = placed ] && echo -45 || echo 0 ) \
			| tee $(GAP)/$${level}_$${stage}_table.txt; done; done
