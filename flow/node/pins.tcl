# Node pins. Channel rows enter beside the north SRAM pair and chain words
# beside the south pair, with clk, the APB port, the resets and scan around
# mid-height. Chain words leave on the east edge, and the sample bus crosses
# from north to south on M7 over the tile array.

set block [ord::get_db_block]
set die [$block getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]
set die_right [ord::dbu_to_microns [$die xMax]]
set middle [expr {$die_top / 2}]

# West pins lie on M6 where the SRAMs block M4 behind the edge.
set sram_spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set box [$inst getBBox]
    lappend sram_spans [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
}

proc west_layer {y} {
    foreach span $::sram_spans {
        if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} { return $::env(PIN_LAYER_OVER_SRAM) }
    }
    return $::env(PIN_LAYER)
}

proc place_edge_pin {port layer x y} {
    set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    set length [expr {4 * $width}]
    set horizontal [expr {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL"}]
    set size [expr {$horizontal ? [list $length $width] : [list $width $length]}]
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $size
}

# A group of west pins, north to south, one step apart from start_y.
# Returns the y below the group.
proc place_west_group {ports start_y} {
    set y $start_y
    foreach port $ports {
        set layer [west_layer $y]
        set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
        place_edge_pin $port $layer [expr {2 * $width}] [track_y $layer $y]
        set y [expr {$y - $::step}]
    }
    return $y
}

proc group_height {ports} { expr {([llength $ports] - 1) * $::step} }

set pitch [track_pitch $::env(PIN_LAYER_OVER_SRAM)]
set step [expr {$::env(PIN_STEP_TRACKS) * $pitch}]
set gap [expr {$::env(PIN_GROUP_GAP_TRACKS) * $pitch}]

# channel-row input, centred on the north SRAM pair
set srams_by_height [lsort -real -decreasing -index 0 $sram_spans]
set north_pair [expr {([lindex $srams_by_height 0 1] + [lindex $srams_by_height 1 0]) / 2}]
set ports [ports_matching {channel_row_valid channel_row_ready channel_row_data*}]
place_west_group $ports [expr {$north_pair + [group_height $ports] / 2}]

# chain input, centred on the south SRAM pair
set south_pair [expr {([lindex $srams_by_height 2 1] + [lindex $srams_by_height 3 0]) / 2}]
set ports [ports_matching {chain_in_valid chain_in_first chain_in_credit chain_in_data*}]
place_west_group $ports [expr {$south_pair + [group_height $ports] / 2}]

# APB port with its clock and reset, north of clk
set ports [concat [ports_matching {apb_prdata* apb_pready apb_pslverr}] \
    [ports_matching {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}] \
    [ports_matching {presetn pclk}]]
place_west_group $ports [expr {$middle + $step + $gap + [group_height $ports]}]

# core clock at mid-height, with its reset and scan below
set y [place_west_group {clk} $middle]
set y [place_west_group {rst_n scan_en} [expr {$y - $gap + $step}]]
place_west_group [concat [ports_matching scan_in*] [ports_matching scan_out*]] [expr {$y - $gap + $step}]

# chain output, east
set ports [ports_matching {chain_out_valid chain_out_first chain_out_credit chain_out_data*}]
set layer $::env(PIN_LAYER)
set east_step [expr {$::env(PIN_STEP_TRACKS) * [track_pitch $layer]}]
set y [expr {$middle + ([llength $ports] - 1) * $east_step / 2}]
set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
foreach port $ports {
    place_edge_pin $port $layer [expr {$die_right - 2 * $width}] [track_y $layer $y]
    set y [expr {$y - $east_step}]
}

# sample bus, spread over the array's width, bit for bit above each other
proc track_x {layer x} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set pitch [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 2]]
    set origin [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 0]]
    expr {$origin + round(($x - $origin) / $pitch) * $pitch}
}

set layer $::env(PIN_LAYER_NORTH_SOUTH)
set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
set inputs [ports_matching {fft_in_data* fft_in_valid}]
set outputs [ports_matching {fft_out_data* fft_out_valid}]
set bus_step [expr {$array_width / [llength $inputs]}]
set x [expr {$array_left + $bus_step / 2}]
foreach input $inputs output $outputs {
    set track [track_x $layer $x]
    place_edge_pin $input $layer $track [expr {$die_top - 2 * $width}]
    place_edge_pin $output $layer $track [expr {2 * $width}]
    set x [expr {$x + $bus_step}]
}
