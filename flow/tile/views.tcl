# Tile views for the node: abstract, timing model at one corner, parasitics
# and constraints

source flow/common/setup.tcl

set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
set libraries [dict get [list ss $::env(LIB_FILES) ff $::env(FAST_LIB_FILES) tt $::env(TYPICAL_LIB_FILES)] $corner]
foreach lib $libraries { read_liberty $lib }
read_db $out/$stage.odb

# Behind the tree the port budgets count from its mean arrival. The node
# drives the tile's pins with its own repeaters, so the model leaves the
# driving cell out and the node counts that delay once.
if {$stage ne "placed"} { set ::clock_tree_built 1 }
set ::timing_view 1
read_sdc $::env(SDC)
if {$stage ne "placed"} { set_propagated_clock [all_clocks] }
source $::env(PLATFORM_DIR)/setRC.tcl

if {$stage eq "final"} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $out/iqr_tile_$corner.spef
    read_spef $out/iqr_tile_$corner.spef
} else {
    estimate_parasitics -placement
}

# The model must carry the figures that the tile is signed off with.
if {![info exists ::env(VIEW_SETTINGS_TCL)]} { error "views: VIEW_SETTINGS_TCL names no model writer settings" }
source $::env(VIEW_SETTINGS_TCL)
write_timing_model -library_name iqr_tile_$corner $out/iqr_tile_$corner.lib

# The abstract and the constraints do not depend on the corner.
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $out/iqr_tile.lef
    write_sdc $out/iqr_tile.sdc
}
