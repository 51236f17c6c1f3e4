# Node ECO on the routed database

source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/common/eco.tcl
source flow/node/tile_nets.tcl

# Each mode's constraints are followed by the node's ECO-only ones.
rename read_mode read_sdc_mode
proc read_mode {mode} {
    read_sdc_mode $mode
    source $::env(ECO_CONSTRAINTS_TCL)
}

set ::clock_tree_built 1
open_stage_corners routed
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
foreach corner {ss ff} { read_spef -corner $corner $out/routed.spef }
file delete $out/eco_timing.txt

keep_upper_layer_nets eco

# earliest stall and broadcasts
# The tile times hold on these pins from its minimum input delay after the
# early clock at its registers, which the node's view of the tile does not
# hold. Each pin's margin is taken from the arrival at its net's driver, the
# early clock at the tile's clk pin and the tile's own clock behind the pin
# (within 1.5 ps of flat timing's figure on release 1.3's layout). A pin short
# of TILE_INPUT_MARGIN gets a minimum delay that makes hold repair add the
# difference there.
set tile_clocks [dict create]
set file [open $::env(TILE_INPUTS_FILE)]
foreach line [split [string trim [read $file]] \n] {
    if {![regexp {^(\S+) ([-0-9.]+)$} $line -> name arrival]} { error "eco: unread line in $::env(TILE_INPUTS_FILE): $line" }
    dict set tile_clocks $name $arrival
}
close $file
if {![dict size $tile_clocks]} { error "eco: no pin in $::env(TILE_INPUTS_FILE)" }
set wanted [expr {$::env(TILE_MIN_INPUT_DELAY_PS) + $::env(TILE_INPUT_MARGIN)}]
set held 0
set worst ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "iqr_tile"} continue
    set clock [get_property [get_pins [$inst getName]/clk] arrival_min_rise]
    dict for {name tile_clock} $tile_clocks {
        set pin [get_pins [$inst getName]/$name]
        set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $drivers] != 1} { error "eco: [get_full_name $pin] has [llength $drivers] drivers" }
        set margin [expr {[get_property $drivers arrival_min] - $clock - $tile_clock}]
        if {$worst eq "" || $margin < [lindex $worst 0]} { set worst [list $margin [get_full_name $pin]] }
        if {$margin >= $wanted} continue
        set slack [get_property [lindex [find_timing_paths -path_delay min -to $pin] 0] slack]
        set_min_delay [expr {$slack + $wanted - $margin - $::env(ECO_HOLD_MARGIN)}] -to $pin
        incr held
    }
}
puts [format "eco: earliest tile input %.1f ps at %s, %d pins held to %.0f ps" {*}$worst $held $wanted]

# timing before
set work [eco_work [eco_timing before]]
puts "eco: work [expr {[llength $work] ? $work : "none"}]"

# repairs
if {[llength $work]} { eco_repair }
check_macros

save_stage final
write_verilog -remove_cells $::env(FILL_CELLS) $out/final.v

# timing after, on wires extracted again
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/final.spef
foreach corner {ss ff} { read_spef -corner $corner $out/final.spef }
eco_timing after
report_stage final extracted
