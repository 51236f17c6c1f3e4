# Node clock tree to the planned insertion delay, then setup and hold repair

source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/report.tcl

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

# tree
# The platform prices clock wires at 51 ohm/um, while the tree runs on M4
# and M5 at about 20.
set_wire_rc -clock -layer M5
clock_tree_synthesis {*}$::env(CTS_ARGS) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
set_propagated_clock [all_clocks]

# Nets of the core clock from its port, through buffers and inverters, and
# through clock gates too if asked. With true_only, only the nets that carry
# the clock unbroken by inverters.
proc core_clock_nets {through_gates {true_only 0}} {
    set found [list [[[ord::get_db_block] findBTerm clk] getNet]]
    set inverted [list 0]
    for {set index 0} {$index < [llength $found]} {incr index} {
        foreach iterm [[lindex $found $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set cell [[[$iterm getInst] getMaster] getName]
            if {![regexp {^(BUF|INV|CKINV|ICG)} $cell]} continue
            if {[string match ICG* $cell] && (!$through_gates || [[$iterm getMTerm] getName] ne "CLK")} continue
            set parity [expr {[lindex $inverted $index] ^ [regexp {^(INV|CKINV)} $cell]}]
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $found} {
                    lappend found [$output getNet]
                    lappend inverted $parity
                }
            }
        }
    }
    if {!$true_only} { return $found }
    set nets {}
    foreach net $found parity $inverted { if {!$parity} { lappend nets $net } }
    return $nets
}

# Each SRAM gets a buffer of its own, which joins the ungated net that
# clocks the SRAM closest to the registers' mean arrival. The SRAMs must
# never be gated. Hung on a leaf net directly, they came up to 100 ps late,
# and their wire slowed that leaf's registers too. Nets are ranked by their
# arrival plus a guess for the buffer and its wire, the best few are tried,
# and the guess is corrected by what the first of them gave.
proc ranked_tree_nets {pin target offset} {
    lassign [$pin getAvgXY] found x y
    set nets {}
    foreach net [core_clock_nets 0 1] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set distance [ord::dbu_to_microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
        set output [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        set guess [expr {[pin_arrival $output] + $offset + $::env(SRAM_CLOCK_WIRE) * $distance}]
        lappend nets [list $net [expr {abs($guess - $target)}] $driver_x $driver_y $guess]
    }
    lsort -real -index 1 $nets
}

# Clock arrival at SS over the core clock's register and SRAM pins and the
# registers inside the tiles (the tile's pin plus its own insertion, from
# its tree report). Returns mean, least, most and count, for all of them
# and for each kind.
proc clock_arrivals {} {
    set groups {registers {} srams {} tiles {}}
    foreach net [core_clock_nets 1] {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            switch -glob [$master getName] {
                SDFH* { dict lappend groups registers [pin_arrival $pin] }
                fakeram_256x128 { dict lappend groups srams [pin_arrival $pin] }
                iqr_tile {
                    set arrival [pin_arrival $pin]
                    dict lappend groups tiles [expr {$arrival + $::env(TILE_CLOCK_MIN)}] [expr {$arrival + $::env(TILE_CLOCK_MAX)}]
                }
            }
        }
    }
    set summary [list all [spread [concat {*}[dict values $groups]]]]
    dict for {kind arrivals} $groups { lappend summary $kind [spread $arrivals] }
    return $summary
}

proc spread {values} {
    if {![llength $values]} { return {0 0 0 0} }
    list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] \
        [tcl::mathfunc::max {*}$values] [llength $values]
}

proc format_arrivals {summary} {
    set lines {}
    dict for {kind figures} $summary {
        lassign $figures mean low high count
        lappend lines [format "%-9s %5d pins  mean %6.1f  min %6.1f  max %6.1f  spread %5.1f ps" \
            $kind $count $mean $low $high [expr {$high - $low}]]
    }
    join $lines \n
}

proc pin_arrival {pin} { get_property $pin arrival_max_rise }

estimate_parasitics -placement
lassign [dict get [clock_arrivals] registers] target low high count
puts "cts: [llength [core_clock_nets 1]] clock nets, $count registers"
if {!$count} { error "cts: no register found behind the clock port" }
set buffer_cell [[ord::get_db] findMaster $::env(SRAM_CLOCK_CELL)]
foreach pin $srams {
    set name [[$pin getInst] getName]
    set buffer [odb::dbInst_create $block $buffer_cell sram_clock_[string map {. _} $name]]
    set net [odb::dbNet_create $block [$buffer getName]]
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

estimate_parasitics -placement
set summary [clock_arrivals]
puts "cts: bare tree\n[format_arrivals $summary]"

# root delay
# The tree alone is faster than the planned insertion delay, so buffers go
# between the clock port and the tree, one at a time, until the mean
# arrival reaches CLOCK_INSERTION. The last one is taken back if that
# leaves the mean closer to it.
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

set root [[$block findBTerm clk] getNet]
set step 0
set mean [lindex [dict get $summary all] 0]
while {$mean < $::env(CLOCK_INSERTION)} {
    set before $summary
    insert_buffer -net [$root getName] -buffer_cell $::env(CLOCK_DELAY_CELL) \
        -buffer_name clock_delay_$step -net_name clock_delay_$step
    set buffer [[lindex [$root getITerms] 0] getInst]
    estimate_parasitics -placement
    set summary [clock_arrivals]
    set shortfall [expr {$::env(CLOCK_INSERTION) - $mean}]
    set mean [lindex [dict get $summary all] 0]
    if {$mean - $::env(CLOCK_INSERTION) > $shortfall} {
        take_back $buffer
        estimate_parasitics -placement
        set summary $before
        set mean [lindex [dict get $summary all] 0]
        break
    }
    incr step
}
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

# The core scan inputs cross the whole array to the tiles' first chains.
# On placement estimates, which price every wire at the average layer,
# the farthest miss their port budget by about 100 ps, and setup repair
# then stalls on them and leaves the rest. They are set aside here and
# left to the repair on global routes, where they run on M5 to M7.
# Their cells are kept as they are meanwhile, so that repair does not trade
# them for area.
set scan_ports [get_ports -quiet scan_in*]
set scan_pins [get_pins -quiet u_tile_*/scan_in*]
set scan_cells {}
foreach path [find_timing_paths -from $scan_ports -to $scan_pins -path_delay max -group_path_count 64 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
        set pin [get_full_name [get_property $point pin]]
        if {[regexp {^(.*)/[^/]+$} $pin -> name] && ![string match u_tile_* $name]} { lappend scan_cells $name }
    }
}
set scan_cells [get_cells [lsort -unique $scan_cells]]
set_dont_touch $scan_cells
set_false_path -setup -from $scan_ports -to $scan_pins

repair_design
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(CTS_SETUP_MARGIN)
detailed_placement
unset_path_exceptions -setup -from $scan_ports -to $scan_pins
unset_dont_touch $scan_cells

check_supply_pins
check_macros
report_stage cts
save_stage cts
