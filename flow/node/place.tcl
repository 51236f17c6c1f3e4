# Node placement, scan chains and setup repair

source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/common/spares.tcl
source flow/common/gap.tcl
source flow/node/scan.tcl
source flow/node/tile_nets.tcl

open_stage pdn

set block [ord::get_db_block]

proc microns {dbu} { ord::dbu_to_microns $dbu }
proc dbu {microns} { ord::microns_to_dbu $microns }

# Keeps the matching instances inside a box that other cells may share.
proc hold_in_region {name pattern box} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}[lmap value $box { dbu $value }]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]]} { $group addInst $inst; incr count }
    }
    if {!$count} { error "no instance matches $pattern" }
    puts "region $name: $count instances"
}

proc tile_box {index} {
    set box [[[ord::get_db_block] findInst u_tile_$index] getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }
}

# pass-through stages
# Each stage is held to a band of rows in the middle of its channel, across
# the whole array, and its pins are spread over the same width in bus order,
# so the placer lines the flops up under them. The rest of the channel is
# left for other cells.
set array_left [lindex [tile_box 0] 0]
set array_right [lindex [tile_box 3] 2]
set core [$block getCoreArea]
set core_bottom [microns [$core yMin]]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set band [expr {$::env(PASS_THROUGH_ROWS) * $row_height}]

proc channel_band {upper lower} {
    global array_left array_right core_bottom row_height band
    set middle [expr {([lindex [tile_box $lower] 3] + [lindex [tile_box $upper] 1]) / 2}]
    set bottom [expr {$core_bottom + round(($middle - $band / 2 - $core_bottom) / $row_height) * $row_height}]
    list $array_left $bottom $array_right [expr {$bottom + $band}]
}

hold_in_region first_stage {^u_pass_through\.first_stage_} [channel_band 0 4]
hold_in_region second_stage {^u_pass_through\.second_stage_} [channel_band 8 12]

# chain-out registers in the east strip, beside their pins
set pins_low [microns [$core yMax]]
set pins_high [microns [$core yMin]]
foreach bterm [$block getBTerms] {
    if {![string match chain_out_* [$bterm getName]]} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set pins_low [expr {min($pins_low, [microns [$box yMin]])}]
    set pins_high [expr {max($pins_high, [microns [$box yMax]])}]
}
set reach $::env(EAST_REGISTER_REACH)
hold_in_region chain_out {^u_chain_transmitter\.(chain_out_|credit_returned)} \
    [list [expr {$array_right + $::env(MACRO_HALO)}] [expr {max($pins_low - $reach, [microns [$core yMin]])}] \
        [microns [$core xMax]] [expr {min($pins_high + $reach, [microns [$core yMax]])}]]

# broadcast registers
# The sequencer's command, rotation, coefficient and load registers, the
# stall and the tile reset feed all 16 tiles, whose pins are on their west
# edges. They are held at the array's west side around mid-height, so that
# the farthest tile pin is about 360 um away.
set array_bottom [lindex [tile_box 12] 1]
set array_top [lindex [tile_box 0] 3]
set middle [expr {($array_bottom + $array_top) / 2}]
set span $::env(BROADCAST_SPAN)
hold_in_region broadcast [broadcast_pattern] \
    [list [expr {$array_left - $::env(BROADCAST_WIDTH)}] [expr {$middle - $span}] $array_left [expr {$middle + $span}]]

global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left $::env(CELL_PAD_IN_SITES) \
    -pad_right $::env(CELL_PAD_IN_SITES)

# The legalizer keeps every other cell out of a region, but the placer's
# timing repair drops buffers into them. The regions have done their work
# once the cells are spread, so they are removed here.
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# The legalizer takes a partial blockage for a full one and would push every
# repeater out of the channels, so the channel and hold-strip blockages go
# too, once the placer has kept them part empty.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}

# spare groups
# Groups go on a grid in each strip around the array: the west logic column
# beside the SRAMs' hold strip, the east strip, and the strips north and
# south of the array where the pass-through's port buffers are. The channels
# keep their room for the broadcast repeaters, the gather and the
# pass-through. A group holds pclk flops when it is the nearest group to one
# of the APB side's registers.
proc dbu_box {box} { lmap value $box { dbu $value } }
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set sram_right $core_left
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set sram_right [expr {max($sram_right, [microns [[$inst getBBox] xMax]])}]
}
set west_left [expr {$sram_right + $::env(MACRO_HALO) + $::env(SRAM_HOLD_STRIP)}]
set strips [list \
    [list $west_left $core_bottom $array_left $core_top] \
    [list $array_right $core_bottom $core_right $core_top] \
    [list $array_left $array_top $array_right $core_top] \
    [list $array_left $core_bottom $array_right $array_bottom]]
set pitch [dbu $::env(SPARE_PITCH)]
set plan {}
foreach strip $strips {
    foreach point [spare_grid [dbu_box $strip] $pitch] { lappend plan [list $point [dbu_box $strip]] }
}

set pclk_groups {}
foreach entry [flops_on [clock_nets pclk]] {
    lassign $entry flop x y
    set nearest ""
    set index 0
    foreach group $plan {
        lassign [lindex $group 0] group_x group_y
        set distance [expr {hypot($group_x - $x, $group_y - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 1]} { set nearest [list $index $distance] }
        incr index
    }
    if {[lindex $nearest 0] ni $pclk_groups} { lappend pclk_groups [lindex $nearest 0] }
}
if {![llength $pclk_groups]} { error "spares: no pclk register found" }

set spare_occupied [spare_occupancy]
set clk_net [[$block findBTerm clk] getNet]
set pclk_net [[$block findBTerm pclk] getNet]
set index 0
foreach group $plan {
    lassign $group point bounds
    set clock [expr {$index in $pclk_groups ? $pclk_net : $clk_net}]
    place_spare_group $index {*}$point $bounds $clock
    incr index
}
report_spares
puts "spares: pclk flops in groups [lsort -integer $pclk_groups]"

# Chains follow the placement, so they are cut after it.
stitch_node_chains $::env(SCAN_CORE_CHAINS) $::env(SCAN_IN) $::env(SCAN_OUT)

# repair, with a buffer at each port
buffer_ports

# tile budgets
estimate_parasitics -placement
set budget_pins [hold_tile_budgets]

# repair
repair_design
# the gap that timing repair has to close, with slews and loads repaired
estimate_parasitics -placement
report_gap $out/placed_gap.txt
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement

# Legalizing can stretch a few wires that repair had just made short, so
# the repair runs once more on the legal placement.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
unset_path_exceptions -to $budget_pins

check_supply_pins
check_macros
check_constraints $out/placed_setup.txt
report_stage placed
report_tile_budgets $out/placed_report.txt

save_stage placed
write_verilog $out/placed.v
