# Node views for the chip: abstract, timing model at one corner and constraints

source flow/common/setup.tcl

set corner $::env(VIEW_CORNER)
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $out/final.odb

set ::clock_tree_built 1
set ::timing_view 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $out/final.spef

# The model must carry the figures that the node is signed off with.
if {![info exists ::env(VIEW_SETTINGS_TCL)]} { error "views: VIEW_SETTINGS_TCL names no model writer settings" }
source $::env(VIEW_SETTINGS_TCL)
write_timing_model -library_name iqr_node_$corner $out/iqr_node_$corner.lib

# The abstract and the constraints do not depend on the corner.
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $out/iqr_node.lef
    write_sdc $out/iqr_node.sdc
}
