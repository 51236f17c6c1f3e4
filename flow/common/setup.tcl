# Kit, design and constraints for a layout step

set out $::env(OUT)

# The level's settings are written as make assignments (export NAME = value),
# so that the check scripts and make read the same file.
set file [open $::env(FLOW_DIR)/config.mk]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
        set ::env($name) $value
    }
}
close $file

proc read_kit {} {
    foreach lef $::env(LEF_FILES) { read_lef $lef }
    foreach lib $::env(LIB_FILES) { read_liberty $lib }
}

proc read_constraints {} {
    set_dont_use $::env(DONT_USE)
    # Synthesis must not pick scan flops, but once they are swapped in, the
    # layout may size them (SCAN_FLOP_SIZES).
    if {[info exists ::env(SCAN_FLOP_SIZES)]} { unset_dont_use $::env(SCAN_FLOP_SIZES) }
    read_sdc $::env(SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    if {![info exists ::env(REPAIR_SETTINGS_TCL)]} { error "REPAIR_SETTINGS_TCL names no repair settings" }
    source $::env(REPAIR_SETTINGS_TCL)
}

# Hold repair, with the hold cells that DONT_USE bars everywhere else
proc repair_hold {args} {
    unset_dont_use $::env(HOLD_CELLS)
    repair_timing -hold {*}$args
    set_dont_use $::env(HOLD_CELLS)
}

proc set_layers {} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# A stage starts from the netlist or from the database of the stage before.
proc open_netlist {netlist top} {
    read_kit
    read_verilog $netlist
    link_design $top
    read_constraints
}

proc open_stage {name} {
    foreach lib $::env(LIB_FILES) { read_liberty $lib }
    read_db $::out/$name.odb
    read_constraints
    set_layers
}

# Slow and fast corners in one session, for hold repair after the tree. The
# fast libraries come from FAST_LIB_FILES.
proc open_stage_corners {name} {
    define_corners ss ff
    foreach lib $::env(LIB_FILES) { read_liberty -corner ss $lib }
    foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner ff $lib }
    read_db $::out/$name.odb
    read_constraints
    set_layers
}

proc save_stage {name} {
    write_db $::out/$name.odb
    write_def $::out/$name.def
}
