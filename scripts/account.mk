# Cells of both final layouts by cause, with area and power, included by the Makefile after the node's rules

CELL_ACCOUNT := $(BUILD)/checks/cell_account.txt
TILE_POWER_TABLE := $(BUILD)/signoff/iqr_tile/power/instances.tsv
NODE_POWER_TABLE := $(BUILD)/signoff/iqr_node/power/instances.tsv

ACCOUNT_STAGES := synth.v placed.def cts.def routed.def

$(TILE)/cts.def: $(TILE)/cts.odb ;

# A cell's cause is read from its name and from the first stage that has
# it, so every stage's layout is read along with the final one.
CELL_ACCOUNT_INPUTS = scripts/cell_account.py $(LEF_FILES) $(SRAM_LEF) $(TILE_LEF) \
	$(foreach file,$(ACCOUNT_STAGES) final.def,$(TILE)/$(file)) \
	$(foreach file,$(ACCOUNT_STAGES) final.def,$(NODE)/$(file)) \
	$(TILE_POWER_TABLE) $(NODE_POWER_TABLE)
CELL_ACCOUNT_ARGS = --lef $(LEF_FILES) $(SRAM_LEF) $(TILE_LEF) \
	--tile-final $(TILE)/final.def --tile-synth $(TILE)/synth.v --tile-placed $(TILE)/placed.def \
	--tile-cts $(TILE)/cts.def --tile-routed $(TILE)/routed.def --tile-power $(TILE_POWER_TABLE) \
	--node-final $(NODE)/final.def --node-synth $(NODE)/synth.v --node-placed $(NODE)/placed.def \
	--node-cts $(NODE)/cts.def --node-routed $(NODE)/routed.def --node-power $(NODE_POWER_TABLE)

$(CELL_ACCOUNT): $(CELL_ACCOUNT_INPUTS)
	@mkdir -p $(@D)
	python3 scripts/cell_account.py $(CELL_ACCOUNT_ARGS) --out $@.new
	mv $@.new $@

# the table of runs/cell_account.rst, on standard output
cell-account-table: $(CELL_ACCOUNT_INPUTS)
	@python3 scripts/cell_account.py $(CELL_ACCOUNT_ARGS) --rst

.PHONY: cell-account cell-account-table
cell-account: $(CELL_ACCOUNT)
