# Node clock tree to the planned insertion delay, then setup and hold repair

source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/common/spares.tcl
source flow/node/tile_nets.tcl
source flow/node/clock_arrivals.tcl

open_stage_corners placed

set block [ord::get_db_block]

# SRAM clock pins
# The tree builder puts the SRAMs on one tree with the tiles, which clocks
# them far from the registers, so they are off the clock while it builds.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set pin [$inst findITerm clk]
    lappend srams $pin
    $pin disconnect
}

# clk spare flops
# With the clk spare flops among its sinks the tree builder made every clk
# path about 135 ps slower (bare tree mean 667 ps against 532 ps without
# them), since the groups in the north, south and east strips lie beyond all
# other sinks. They are off the clock while it builds, like the SRAMs, and
# are hung on the tree afterwards. The pclk spares stay in their tree.
set spare_clock_pins {}
set clk_root [[$block findBTerm clk] getNet]
foreach inst [$block getInsts] {
    if {![string match spare_g* [$inst getName]]} continue
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] ne $clk_root} continue
    lappend spare_clock_pins $pin
    $pin disconnect
}
puts "cts: [llength $spare_clock_pins] clk spare flops off the clock"

# tree
# The platform prices clock wires at 51 ohm/um, while the tree runs on M4
# and M5 at about 20.
set_wire_rc -clock -layer M5
clock_tree_synthesis {*}$::env(CTS_ARGS) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
set_propagated_clock [all_clocks]

# Each group's clk flops get a buffer of their own beside the nearest leaf
# buffer, fed from that buffer's input, so that they load no leaf of the
# tree. Groups in the north and south strips lie up to 90 um from any leaf,
# so the buffer is sized to bring them closest to the leaf's registers.
# Only leaves that no clock gate feeds are taken, so that a spare flop taken
# into use is clocked every cycle.
set leaf_buffers {}
foreach net [core_clock_nets 0 1] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            lappend leaf_buffers [list [$driver getInst] [$iterm getInst]]
            break
        }
    }
}
set spare_groups [dict create]
foreach pin $spare_clock_pins {
    regexp {^spare_g(\d+)_} [[$pin getInst] getName] -> group
    dict lappend spare_groups $group $pin
}
dict for {group pins} $spare_groups {
    lassign [[[lindex $pins 0] getInst] getLocation] x y
    set nearest ""
    foreach entry $leaf_buffers {
        lassign [[lindex $entry 0] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 1]} { set nearest [list $entry $distance] }
    }
    lassign [lindex $nearest 0] leaf register
    set buffer [odb::dbInst_create $block [$leaf getMaster] spare_clock_buffer_g$group]
    set net [odb::dbNet_create $block spare_clock_g$group]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach pin $pins { $pin connect $net }
    $buffer setLocation {*}[$leaf getLocation]
    $buffer setPlacementStatus PLACED

    estimate_parasitics -placement
    set target [pin_arrival [get_pins [$register getName]/CLK]]
    set spare_pin [get_pins [[[lindex $pins 0] getInst] getName]/CLK]
    set best_cell [$buffer getMaster]
    set best_miss [expr {abs([pin_arrival $spare_pin] - $target)}]
    foreach cell $::env(CLOCK_DELAY_SIZES) {
        $buffer swapMaster [[ord::get_db] findMaster $cell]
        estimate_parasitics -placement
        set miss [expr {abs([pin_arrival $spare_pin] - $target)}]
        if {$miss < $best_miss} { set best_miss $miss; set best_cell [$buffer getMaster] }
    }
    $buffer swapMaster $best_cell
    $buffer setDoNotTouch 1
    puts [format "cts: spare group %s by %s beside %s, %.1f um away, %.1f ps from its registers" $group \
        [$best_cell getName] [$leaf getName] [ord::dbu_to_microns [lindex $nearest 1]] $best_miss]
}
global_connect
fix_spare_flops

# Each SRAM gets a buffer of its own, which joins the ungated net that
# clocks the SRAM closest to the registers' mean arrival. The SRAMs must
# never be gated. Hung on a leaf net directly, they came up to 100 ps late,
# and their wire slowed that leaf's registers too. Nets are ranked by their
# arrival plus a guess for the buffer and its wire, the best few are tried,
# and the guess is corrected by what the first of them gave. Only nets
# driven within SRAM_CLOCK_REACH are taken, or within twice or three times
# that where none is nearer. A trunk net 150 um away was estimated on time,
# but extracted it clocked its SRAM 165 ps early with a 300 ps edge.
proc ranked_tree_nets {pin target offset} {
    lassign [$pin getAvgXY] found x y
    for {set steps 1} {$steps <= 3} {incr steps} {
        set reach [expr {$steps * $::env(SRAM_CLOCK_REACH)}]
        set nets {}
        foreach net [core_clock_nets 0 1] {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            lassign [[$driver getInst] getLocation] driver_x driver_y
            set distance [ord::dbu_to_microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
            if {$distance > $reach} continue
            set output [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
            set guess [expr {[pin_arrival $output] + $offset + $::env(SRAM_CLOCK_WIRE) * $distance}]
            lappend nets [list $net [expr {abs($guess - $target)}] $driver_x $driver_y $guess]
        }
        if {[llength $nets]} {
            if {$steps > 1} { puts "cts: no clock net within $::env(SRAM_CLOCK_REACH) um of [[$pin getInst] getName], taken within $reach um" }
            return [lsort -real -index 1 $nets]
        }
    }
    error "cts: no clock net within $reach um of [[$pin getInst] getName]"
}

estimate_parasitics -placement
lassign [dict get [clock_arrivals] registers] target low high count
puts "cts: [llength [core_clock_nets 1]] clock nets, $count registers"
if {!$count} { error "cts: no register found behind the clock port" }
set buffer_cell [[ord::get_db] findMaster $::env(SRAM_CLOCK_CELL)]
foreach pin $srams {
    set name [[$pin getInst] getName]
    # The netlist reader of sign-off refuses a cell and a net of one name.
    set buffer [odb::dbInst_create $block $buffer_cell sram_clock_buffer_[string map {. _} $name]]
    set net [odb::dbNet_create $block sram_clock_[string map {. _} $name]]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
    set input [$buffer findITerm A]
    set sram_pin [get_pins $name/clk]
    set best ""
    set offset $::env(SRAM_CLOCK_DELAY)
    for {set round 0} {$round < $::env(SRAM_CLOCK_ROUNDS)} {incr round} {
        set first 1
        foreach candidate [lrange [ranked_tree_nets $pin $target $offset] 0 $::env(SRAM_CLOCK_CANDIDATES)] {
            lassign $candidate tree_net rank x y guess
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            $input connect $tree_net
            estimate_parasitics -placement
            set arrival [pin_arrival $sram_pin]
            set miss [expr {abs($arrival - $target)}]
            if {$best eq "" || $miss < [lindex $best 1]} { set best [list $candidate $miss] }
            $input disconnect
            if {$first} { set correction [expr {$arrival - $guess}]; set first 0 }
        }
        set offset [expr {$offset + $correction}]
    }
    lassign [lindex $best 0] tree_net rank x y guess
    $buffer setLocation $x $y
    $input connect $tree_net

    # The buffer's size trims what is left.
    set best_cell [$buffer getMaster]
    set best_miss [lindex $best 1]
    foreach cell $::env(SRAM_CLOCK_SIZES) {
        $buffer swapMaster [[ord::get_db] findMaster $cell]
        estimate_parasitics -placement
        set miss [expr {abs([pin_arrival $sram_pin] - $target)}]
        if {$miss < $best_miss} { set best_miss $miss; set best_cell [$buffer getMaster] }
    }
    $buffer swapMaster $best_cell
    puts [format "cts: %s on %s by %s, %.1f ps from the registers' mean" $name [$tree_net getName] \
        [$best_cell getName] $best_miss]
}
global_connect

# tile clock pins
# The tree builder clocks each tile pin from a leaf buffer of its own, and
# balances the tiles only loosely against the clock tree path of their view.
# Each leaf buffer is sized so that the tile's registers come closest to the
# top's mean arrival. Taking the buffer out was tried too, but the tile pin
# then loaded the trunk net above it and doubled the top's own skew.
# The size among CLOCK_DELAY_SIZES that brings a clock pin closest to a
# target arrival, the present one kept on a tie
proc size_for_arrival {buffer pin target} {
    set best_cell [$buffer getMaster]
    set best_miss [expr {abs([pin_arrival $pin] - $target)}]
    foreach cell $::env(CLOCK_DELAY_SIZES) {
        $buffer swapMaster [[ord::get_db] findMaster $cell]
        estimate_parasitics -placement
        set miss [expr {abs([pin_arrival $pin] - $target)}]
        if {$miss < $best_miss} { set best_miss $miss; set best_cell [$buffer getMaster] }
    }
    $buffer swapMaster $best_cell
}

estimate_parasitics -placement
set tile_insertion [expr {($::env(TILE_CLOCK_MIN) + $::env(TILE_CLOCK_MAX)) / 2.0}]
set tile_target [expr {[lindex [dict get [clock_arrivals] registers] 0] - $tile_insertion}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "iqr_tile"} continue
    set net [[$inst findITerm clk] getNet]
    set buffer [[$net getFirstOutput] getInst]
    if {[llength [$net getITerms]] != 2 || ![string match BUF* [[$buffer getMaster] getName]]} continue
    set tile_pin [get_pins [$inst getName]/clk]
    size_for_arrival $buffer $tile_pin $tile_target

    # A tile whose pin stays early with the slowest leaf buffer gets more
    # buffers in front of its pin, each sized the same way. With one buffer
    # the grade's tile pins came out up to 43 ps early.
    set added 0
    while {$tile_target - [pin_arrival $tile_pin] > $::env(TILE_CLOCK_TOLERANCE) && $added < $::env(TILE_CLOCK_BUFFERS)} {
        set name [string cat [$inst getName] _clock_delay_ $added]
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(CLOCK_DELAY_SIZES) 0]] $name]
        set delayed [odb::dbNet_create $block ${name}_net]
        $delayed setSigType CLOCK
        set pin_term [$inst findITerm clk]
        set feed [$pin_term getNet]
        $pin_term disconnect
        [$delay findITerm A] connect $feed
        [$delay findITerm Y] connect $delayed
        $pin_term connect $delayed
        lassign [$pin_term getAvgXY] found x y
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        estimate_parasitics -placement
        size_for_arrival $delay $tile_pin $tile_target
        incr added
    }
    puts [format "cts: %s by %s and %d more, %.1f ps from its target" [$inst getName] [[$buffer getMaster] getName] \
        $added [expr {[pin_arrival $tile_pin] - $tile_target}]]
}
detailed_placement

estimate_parasitics -placement
set summary [clock_arrivals]
puts "cts: bare tree\n[format_arrivals $summary]"

# root delay
# The tree alone is faster than the planned insertion delay, so buffers go
# between the clock port and the tree, one at a time, until the mean
# arrival reaches CLOCK_INSERTION plus what routing takes off the estimate.
# A BUFx4 there moves the mean by 20 to 30 ps, so the chain is then sized
# buffer by buffer among CLOCK_DELAY_SIZES, once as it is and once without
# its last buffer, and the closer of the two is kept.
proc take_back {buffer} {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $buffer} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

proc mean_arrival {} {
    estimate_parasitics -placement
    lindex [dict get [clock_arrivals] all] 0
}

# Sizes each buffer in turn to the mean closest to the target. Returns the
# miss and the cells chosen.
proc size_chain {buffers target} {
    set miss [expr {abs([mean_arrival] - $target)}]
    set cells {}
    foreach buffer $buffers {
        set best_cell [$buffer getMaster]
        foreach cell $::env(CLOCK_DELAY_SIZES) {
            $buffer swapMaster [[ord::get_db] findMaster $cell]
            set trial [expr {abs([mean_arrival] - $target)}]
            if {$trial < $miss} { set miss $trial; set best_cell [$buffer getMaster] }
        }
        $buffer swapMaster $best_cell
        lappend cells [$best_cell getName]
    }
    list $miss $cells
}

proc add_root_buffer {root cell} {
    set step [llength $::buffers]
    insert_buffer -net [$root getName] -buffer_cell $cell -buffer_name clock_delay_$step -net_name clock_delay_$step
    lappend ::buffers [[lindex [$root getITerms] 0] getInst]
}

set target [expr {$::env(CLOCK_INSERTION) + $::env(CLOCK_EXTRACTION_OFFSET)}]
set root [[$block findBTerm clk] getNet]
set buffers {}
set mean [lindex [dict get $summary all] 0]
while {$mean < $target} {
    add_root_buffer $root $::env(CLOCK_DELAY_CELL)
    set mean [mean_arrival]
}
if {[llength $buffers]} {
    lassign [size_chain $buffers $target] full_miss full_cells
    take_back [lindex $buffers end]
    set buffers [lrange $buffers 0 end-1]
    lassign [size_chain $buffers $target] short_miss short_cells
    if {$full_miss < $short_miss} {
        add_root_buffer $root [lindex $full_cells end]
        foreach buffer $buffers cell $full_cells { $buffer swapMaster [[ord::get_db] findMaster $cell] }
    }
}
foreach buffer $buffers { puts "cts: root buffer [$buffer getName] [[$buffer getMaster] getName]" }
set step [llength $buffers]
estimate_parasitics -placement
set summary [clock_arrivals]
puts "cts: $step root buffers\n[format_arrivals $summary]"

set file $out/cts_clock.txt
set channel [open $file w]
puts $channel "insertion at SS, $step root buffers\n[format_arrivals $summary]\n"
close $channel
foreach corner {ss ff} {
    report_clock_latency -corner $corner -digits 1 >> $file
    report_clock_skew -corner $corner -digits 1 >> $file
}

# repair
# Port budgets count from the mean arrival at the registers, so the
# constraints are read again now that the tree gives that arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# upper-layer nets
# The core scan inputs cross the whole array to the tiles' first chain pins
# on a 500 ps port budget, and the tile's clock pin is early by its own tree.
# On the average layer that the estimates price, the farthest miss by about
# 90 ps, so their nets are kept on SCAN_INPUT_LAYERS. The pass-through bus
# crosses the tiles, where only M6 and M7 are free, so it is kept on
# PASS_THROUGH_LAYERS over its whole length. That takes a command of the
# router's own, which the layer hook holds. The repeaters that placement
# spaced for the lower layers are taken out first, so that repair spaces
# them anew for the upper ones. Port buffers stay.
set repeaters {}
foreach net [concat [scan_input_nets] [pass_through_nets]] {
    foreach pin [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"] {
        set cell [get_cells -of_objects $pin]
        if {![string match BUF* [get_property [get_lib_cells -of_objects $cell] name]]} continue
        if {[llength [get_ports -quiet -of_objects [get_nets -of_objects [get_pins -of_objects $cell]]]]} continue
        lappend repeaters $cell
    }
}
# remove_buffers with no argument would take out every buffer, the tree too.
if {[llength $repeaters]} { remove_buffers $repeaters }
puts "cts: [llength $repeaters] repeaters taken off the upper-layer nets"
keep_upper_layer_nets cts
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
repair_hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(CTS_SETUP_MARGIN)
detailed_placement

check_supply_pins
check_macros
report_stage cts
save_stage cts
