# Node floorplan: outline from the tile and SRAM views, macros, rows, taps, pins and scan flops

source flow/common/setup.tcl
source flow/common/pins.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl

open_netlist $out/synth.v iqr_node

# scan flops, ahead of sizing so that their area counts
swap_scan_flops $::env(SCAN_ENABLE)
tie_clock_gate_tests $::env(SCAN_ENABLE)

# sizes
set db [ord::get_db]
set block [ord::get_db_block]

proc microns {dbu} { ord::dbu_to_microns $dbu }
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-6) * $grid} }
proc snap_down {value grid} { expr {floor($value / $grid + 1e-6) * $grid} }

set site NULL
foreach lib [$db getLibs] {
    if {[set found [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} { set site $found }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

set tile [$db findMaster iqr_tile]
set tile_width [microns [$tile getWidth]]
set tile_height [microns [$tile getHeight]]
set sram [$db findMaster fakeram_256x128]
set sram_width [microns [$sram getWidth]]
set sram_height [microns [$sram getHeight]]

set logic_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set logic_area [expr {$logic_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Tile pitches are rounded down to the site and row grid, so that every
# tile sits on the grid and no channel exceeds TILE_CHANNEL.
set channel $::env(TILE_CHANNEL)
set tile_pitch_x [snap_down [expr {$tile_width + $channel}] $site_width]
set tile_pitch_y [snap_down [expr {$tile_height + $channel}] $row_height]
set array_width [expr {3 * $tile_pitch_x + $tile_width}]
set array_height [expr {3 * $tile_pitch_y + $tile_height}]

set sram_pitch [snap_up [expr {$sram_height + $::env(SRAM_GAP)}] $row_height]
set sram_column [expr {3 * $sram_pitch + $sram_height}]

# The SRAM column sets the height, with one row spare because place_macro
# moves each SRAM up by a fraction of a row to put its pins on track. The
# logic column has the frozen width LOGIC_COLUMN_WIDTH over that height,
# and the strips north and south of the array are spare room.
set margin $::env(CORE_MARGIN)
set core_height [snap_up [expr {max($sram_column, $array_height) + $row_height}] $row_height]
set strip_width [snap_up [expr {$sram_width + $::env(MACRO_HALO)}] $site_width]
set logic_width [snap_up $::env(LOGIC_COLUMN_WIDTH) $site_width]
set east_width [snap_up $::env(EAST_STRIP_WIDTH) $site_width]
set core_width [snap_up [expr {$strip_width + $logic_width + $array_width + $east_width}] $site_width]

set array_left [expr {$margin + $strip_width + $logic_width}]
set array_bottom [expr {$margin + [snap_down [expr {($core_height - $array_height) / 2}] $row_height]}]

puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" \
    [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}] $core_width $core_height]
puts [format "floorplan: logic %.0f um2, logic column %.3f um (%.1f%% utilized), channels %.3f um across and %.3f um down" \
    $logic_area $logic_width [expr {100 * $logic_area / ($logic_width * $core_height)}] [expr {$tile_pitch_x - $tile_width}] [expr {$tile_pitch_y - $tile_height}]]

# outline, at fixed coordinates, which the derived sizes must give
set derived [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
foreach value $derived fixed $::env(CORE_AREA) {
    if {abs($value - $fixed) > 0.001} {
        error "floorplan: the views give a core of $derived, not the fixed CORE_AREA $::env(CORE_AREA)"
    }
}
initialize_floorplan -site $::env(PLACE_SITE) -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_layers

# tile array
foreach inst [$block getInsts] {
    if {![regexp {^u_tile_(\d+)$} [$inst getName] -> index]} continue
    set column [expr {$index % 4}]
    set row [expr {$index / 4}]
    place_macro -macro_name [$inst getName] -orientation R0 -exact \
        -location [list [expr {$array_left + $column * $tile_pitch_x}] [expr {$array_bottom + (3 - $row) * $tile_pitch_y}]]
}

# SRAM column, north to south, mirrored so that the pins face east
proc find_sram {buffer half} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
        if {[string match "*u_$buffer.*u_$half.*" [$inst getName]]} { return [$inst getName] }
    }
    error "no $half SRAM in $buffer"
}

set srams {}
foreach buffer {channel_row_buffer factor_buffer} {
    foreach half {even odd} { lappend srams [find_sram $buffer $half] }
}
set y $margin
foreach name [lreverse $srams] {
    place_macro -macro_name $name -orientation MY -location [list $margin $y]
    set y [expr {$y + $sram_pitch}]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# rows and taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# blockages
# The SRAM inputs need hold buffers close to their pins, and the channels
# between tiles need room for repeaters, the pass-through stages and the
# wires into the tile pins, so all of them are kept part empty.
set hold_strip [expr {$margin + $strip_width + $::env(SRAM_HOLD_STRIP)}]
foreach name $srams {
    set box [[$block findInst $name] getBBox]
    create_blockage -region [list [expr {$margin + $strip_width}] [microns [$box yMin]] $hold_strip [microns [$box yMax]]] \
        -max_density $::env(CHANNEL_DENSITY)
}
set array_top [expr {$array_bottom + $array_height}]
for {set index 0} {$index < 3} {incr index} {
    set top [expr {$array_bottom + ($index + 1) * $tile_pitch_y}]
    create_blockage -region [list $array_left [expr {$top - $tile_pitch_y + $tile_height}] \
        [expr {$array_left + $array_width}] $top] -max_density $::env(CHANNEL_DENSITY)
    set right [expr {$array_left + ($index + 1) * $tile_pitch_x}]
    create_blockage -region [list [expr {$right - $tile_pitch_x + $tile_width}] $array_bottom $right $array_top] \
        -max_density $::env(CHANNEL_DENSITY)
}

# pins
source flow/node/pins.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

check_supply_pins
check_macros
save_stage floorplan
