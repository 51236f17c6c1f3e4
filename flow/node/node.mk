# Node layout rules, included by the Makefile after the tile's

NODE := $(BUILD)/iqr_node
iqr_node_FLOW := flow/node

# The tile's abstract and its timing view at the slow corner
TILE_LEF ?= $(TILE)/iqr_tile.lef
TILE_LIB ?= $(TILE)/iqr_tile_ss.lib

NODE_VIEWS := $(SRAM_LEF) $(SRAM_LIB) $(TILE_LEF) $(TILE_LIB)
NODE_COMMON := flow/common/setup.tcl flow/common/checks.tcl flow/common/report.tcl flow/common/pins.tcl \
	flow/common/scan.tcl flow/node/config.mk $(wildcard constraints/iqr_node.*.sdc) tools/tools.mk $(NODE_VIEWS)
NODE_STAGES := $(NODE)/floorplan.odb $(NODE)/pdn.odb $(NODE)/placed.odb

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
	$(call stamp,$@,$< $(NODE_COMMON) flow/node/place.tcl flow/node/scan.tcl)
$(NODE)/placed.odb: $(NODE)/placed.hash
	$(call layout,iqr_node,flow/node/place.tcl,placed)

$(NODE)/placed.def $(NODE)/placed.v: $(NODE)/placed.odb ;

$(NODE)/placed_congestion.txt: $(NODE)/placed.odb flow/common/congestion.tcl
	$(call layout,iqr_node,flow/common/congestion.tcl,placed,_congestion)
	@grep -E "^Total|GRT-9011" $(NODE)/placed_congestion.log | tee $@
$(NODE)/placed_congestion.txt: private LIB_FILES += $(SRAM_LIB) $(TILE_LIB)

$(NODE)/placed.png: $(NODE)/placed.def flow/common/picture.tcl
	DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/common/picture.tcl > $(NODE)/picture.log 2>&1 \
		|| { tail -20 $(NODE)/picture.log; exit 1; }
$(NODE)/placed.png: private LEF_FILES += $(SRAM_LEF) $(TILE_LEF)

.PHONY: node-floorplan node-pdn node-place node-picture
node-floorplan: $(NODE)/floorplan.odb
node-pdn: $(NODE)/pdn.odb
node-place: $(NODE)/placed.odb $(NODE)/placed_congestion.txt
node-picture: $(NODE)/placed.png
