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

# Early clock at the last register or clock gate behind each stall and
# broadcast port, from the clk port. The node's ECO holds its arrival at
# these pins to the tile's minimum input delay after that clock.
set channel [open $out/iqr_tile_${corner}_inputs.txt w]
foreach port [get_ports {stall command_* rotation_* coefficient_*}] {
    set latest ""
    foreach end [get_fanout -from $port -endpoints_only] {
        set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "is_clock == 1"]
        if {[llength $clock_pin] != 1} continue
        set arrival [get_property $clock_pin arrival_min_rise]
        if {$latest eq "" || $arrival > $latest} { set latest $arrival }
    }
    if {$latest eq ""} { error "views: no register behind [get_full_name $port]" }
    puts $channel [format "%s %.2f" [get_full_name $port] $latest]
}
close $channel

# The abstract and the constraints do not depend on the corner.
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $out/iqr_tile.lef
    write_sdc $out/iqr_tile.sdc
}
