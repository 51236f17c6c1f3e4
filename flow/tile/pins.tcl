# Tile pins, all on the west edge with clk at mid-height. Coefficient words
# come from the channel-row buffer in the north SRAM pair and load words from
# the factor buffer in the south pair, so those buses take the two ends.
# Commands, rotations and stall come from the top logic beside the array and
# sit next to clk, near the clock gates; terms leave just south of clk.

set layer $::env(PIN_LAYER)
set pitch [track_pitch $layer]
set step [expr {$::env(PIN_STEP_TRACKS) * $pitch}]
set gap [expr {$::env(PIN_GROUP_GAP_TRACKS) * $pitch}]
set die [[ord::get_db_block] getDieArea]
set middle [track_y $layer [ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]]

place_west_column clk $layer $middle $step 1

# north of clk, going up
set y [expr {$middle + $step}]
foreach group {{stall rst tile_index*} {rotation_cosine* rotation_sine_real* rotation_sine_imag*}
               {command_*} {coefficient_valid coefficient_slot coefficient_quad* coefficient_data*}} {
    set y [expr {[place_west_column [lreverse [ports_matching $group]] $layer $y $step 1] + $gap}]
}
set north_end [expr {$y - $gap}]

# south of clk, going down
set y [expr {$middle - $step}]
foreach group {{scan_en} {term_valid term_real* term_imag*} {term_unload_valid term_unload_data*}
               {load_valid load_slot load_quad* load_data*} {scan_in* scan_out*}} {
    set y [expr {[place_west_column [ports_matching $group] $layer $y $step -1] - $gap}]
}
set south_end [expr {$y + $gap}]

if {$north_end > [ord::dbu_to_microns [$die yMax]] || $south_end < [ord::dbu_to_microns [$die yMin]]} {
    error "pins run past the die: [format %.2f $south_end] to [format %.2f $north_end] um"
}
