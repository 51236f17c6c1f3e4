# Functional ECO of the routed node: one stage per run, named by STAGE

source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/common/eco.tcl
source flow/node/tile_nets.tcl

set stage $::env(STAGE)
set block_name iqr_node
set previous [dict get {
    inserted start placed inserted clocked placed scanned clocked global_routed scanned
    detail_routed global_routed final detail_routed
} $stage]

# The first stage opens release 1.1's final database; the others open the
# stage before, in this folder.
set ::clock_tree_built 1
if {$stage eq "final"} {
    define_corners ss ff
    foreach lib $::env(LIB_FILES) { read_liberty -corner ss $lib }
    foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner ff $lib }
} else {
    foreach lib $::env(LIB_FILES) { read_liberty $lib }
}
read_db [expr {$previous eq "start" ? $::env(ECO_START) : "$out/$previous.odb"}]
read_constraints
set_layers
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# what the stages pass on: the patch's cells, clocks and domains
set state_file $out/functional_eco_state.tcl
if {$previous ne "start"} { source $state_file }

proc save_state {} {
    set channel [open $::state_file w]
    foreach name {patch_cells patch_clocks patch_gated_by patch_domains removed_cells touched_nets} {
        puts $channel [list set ::$name [set ::$name]]
    }
    close $channel
}

# The database keeps the netlist's escapes in register names, as in
# u_fifo.entries\[3\]; the patch names them plainly.
proc db_name {name} {
    string map [list "\\\[" "\\\[" "\\\]" "\\\]" "\[" "\\\[" "\]" "\\\]"] $name
}

proc inst_named {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} { error "functional_eco: no instance $name" }
    return $inst
}

proc touch {net} {
    if {[$net getName] ni $::touched_nets} { lappend ::touched_nets [$net getName] }
}

# patch calls
# Nets of the patch map to nets of the database: a leaf to the net that
# the old logic reads, a new net to one created here.
proc patch_net {name} {
    if {[dict exists $::patch_nets $name]} { return [dict get $::patch_nets $name] }
    if {[$::block findNet $name] ne "NULL"} { error "functional_eco: net $name exists already" }
    set net [odb::dbNet_create $::block $name]
    dict set ::patch_nets $name $net
    return $net
}

proc patch_leaf_register {name register} {
    set net [[[inst_named $register] findITerm QN] getNet]
    if {$net eq "NULL"} { error "functional_eco: $register drives no net" }
    dict set ::patch_nets $name $net
}

# An input port is read behind its port buffer, as the old logic reads it.
proc patch_leaf_port {name port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} { error "functional_eco: no port $port" }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    dict set ::patch_nets $name $net
}

proc patch_leaf_pin {name inst pin} {
    set net [[[inst_named $inst] findITerm $pin] getNet]
    if {$net eq "NULL"} { error "functional_eco: $inst/$pin is on no net" }
    dict set ::patch_nets $name $net
}

# Registers come in as the scan twin of their flop, as the scan swap does.
# A clock gate takes ECO_CLOCK_GATE_CELL, which the clock stage's choice
# of net is balanced for.
proc patch_cell {name master pins} {
    if {[regexp {^DFFHQN(x\d+)_(ASAP7_75t_\w+)$} $master -> drive suffix]} { set master SDFH${drive}_$suffix }
    if {[string match ICG* $master]} { set master $::env(ECO_CLOCK_GATE_CELL) }
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "functional_eco: no cell $master" }
    if {[$::block findInst [db_name $name]] ne "NULL"} { error "functional_eco: instance $name exists already" }
    set inst [odb::dbInst_create $::block $cell [db_name $name]]
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "functional_eco: $master has no pin $pin" }
        $iterm connect [patch_net $net]
        touch [patch_net $net]
    }
    lappend ::patch_cells [db_name $name]
}

proc patch_clock {name port} { dict set ::patch_clocks [db_name $name] $port }
proc patch_gated {name gate} { dict set ::patch_gated_by [db_name $name] [db_name $gate] }
proc patch_domain {name domain} { dict set ::patch_domains [db_name $name] $domain }

# A changed output keeps its port buffer; the patch drives the buffer's
# input in place of the old logic.
proc patch_output {port name} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} { error "functional_eco: no port $port" }
    set net [$bterm getNet]
    set driver [driver_of $net]
    if {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set net [[[$driver getInst] findITerm A] getNet]
        set driver [driver_of $net]
    }
    set old [$driver getInst]
    $driver disconnect
    set patch [dict get $::patch_nets $name]
    foreach iterm [$patch getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
    odb::dbNet_destroy $patch
    dict set ::patch_nets $name $net
    touch $net
    lappend ::dead_candidates [$old getName]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "functional_eco: net [$net getName] has no driver"
}

# Logic left without loads by the rewiring goes, back to the registers and
# ports. Registers, clock gates and macros are never removed here.
proc remove_dead {candidates} {
    while {[llength $candidates]} {
        set candidates [lassign $candidates name]
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} continue
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [regexp {^(SDF|ICG|DFF)} $master]} continue
        set used 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { set used 1 }
        }
        if {$used} continue
        set inputs {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
            if {[$iterm isOutputSignal]} {
                $iterm disconnect
                if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
            } else {
                lappend inputs $net
            }
        }
        lappend ::removed_cells "$name $master"
        odb::dbInst_destroy $inst
        foreach net $inputs {
            touch $net
            if {[llength [$net getBTerms]]} continue
            set loads 0
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
            }
            if {!$loads && $driver ne ""} { lappend candidates [$driver getName] }
        }
    }
}

# cell centres and clock domains, for placement
proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc domain_of {name} {
    if {[dict exists $::patch_clocks $name]} { return [dict get $::patch_clocks $name] }
    if {[dict exists $::patch_gated_by $name]} { return [domain_of [dict get $::patch_gated_by $name]] }
    return [dict get $::patch_domains $name]
}

# nets of a clock's tree, from its port through buffers, inverters and gates
proc tree_nets {port} {
    set found [dict create [[$::block findBTerm $port] getNet] 1]
    set pending [dict keys $found]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set cell [[[$iterm getInst] getMaster] getName]
            if {![regexp {^(BUF|INV|ICG)} $cell]} continue
            if {[string match ICG* $cell] && [[$iterm getMTerm] getName] ne "CLK"} continue
            foreach output [[$iterm getInst] getITerms] {
                set next [$output getNet]
                if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $found $next]} {
                    dict set found $next 1
                    lappend pending $next
                }
            }
        }
    }
    return $found
}

# Hold repair endpoint by endpoint. The router's own hold repair, run on
# the whole node, buffered some 400 start paths that already met the
# margin; here only endpoints under it, in either mode and at either
# corner, get a hold cell in front of them, round after round.
proc hold_by_endpoint {margin cell} {
    set count 0
    for {set round 0} {$round < 10} {incr round} {
        set pins {}
        foreach mode {func shift} {
            read_mode $mode
            foreach corner {ss ff} {
                foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
                        -group_path_count 10000 -endpoint_path_count 1] {
                    lappend pins [get_full_name [get_property $path endpoint]]
                }
            }
        }
        read_mode func
        set pins [lsort -unique $pins]
        if {![llength $pins]} {
            puts "functional_eco: $count hold cells on endpoints"
            return
        }
        foreach pin $pins {
            set load [get_pins $pin]
            set net [get_full_name [get_nets -of_objects $load]]
            insert_buffer -net $net -load_pins $load -buffer_cell $cell \
                -buffer_name eco_hold_$count -net_name eco_hold_net_$count
            incr count
        }
    }
    error "functional_eco: hold under $margin ps after 10 rounds at [join $pins {, }]"
}

# Mean clock arrival at the registers that a net clocks, directly or
# behind the clock gates on it. A gate's own clock pin is early by the
# gate's delay, so it does not count.
proc mean_arrival {net} {
    set sum 0.0
    set count 0
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            lappend nets [[[$iterm getInst] findITerm GCLK] getNet]
        }
    }
    foreach clock_net $nets {
        foreach iterm [$clock_net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
            if {![string match SDFH* [[[$iterm getInst] getMaster] getName]]} continue
            set sum [expr {$sum + [pin_arrival [get_pins [[$iterm getInst] getName]/CLK]]}]
            incr count
        }
    }
    if {!$count} { error "functional_eco: [$net getName] clocks no register" }
    expr {$sum / $count}
}

# ------------------------------------------------------------------ stages

switch $stage {
inserted {
    set patch_cells {}
    set patch_clocks {}
    set patch_gated_by {}
    set patch_domains {}
    set removed_cells {}
    set touched_nets {}
    set patch_nets {}
    set dead_candidates {}
    source $::env(ECO_PATCH_TCL)
    remove_dead $dead_candidates
    puts "functional_eco: [llength $patch_cells] cells inserted, [llength $removed_cells] removed"
    foreach entry $removed_cells { puts "functional_eco: removed $entry" }
}

placed {
    # Every start cell is locked, so only the patch's cells move. Fill
    # comes out here and goes back in after routing.
    remove_fillers
    set patch_db_names [lmap name $patch_cells { db_name $name }]
    set start_cells {}
    foreach inst [$block getInsts] {
        if {[$inst getName] in $patch_db_names} continue
        if {[$inst getPlacementStatus] in {PLACED LOCKED FIRM}} {
            lappend start_cells [list $inst [$inst getPlacementStatus]]
            $inst setPlacementStatus LOCKED
        }
    }

    # Each new cell starts at the mean of its placed neighbours in its own
    # clock domain, and moves towards the mean of all of them until the
    # positions settle. A net of the other domain does not pull, so the
    # crossing's long wire lies between the two clusters.
    set patch [lmap name $patch_cells { inst_named $name }]
    set position [dict create]
    foreach inst $patch {
        set domain [domain_of [$inst getName]]
        set neighbours {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst} continue
                set peer_name [$peer getName]
                if {$peer_name in $patch_cells} {
                    if {[domain_of $peer_name] eq $domain} { lappend neighbours [list patch $peer_name] }
                } elseif {[$peer getPlacementStatus] ne "NONE"} {
                    lappend neighbours [list fixed [centre_of $peer]]
                }
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend neighbours [list fixed [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                    [expr {([$box yMin] + [$box yMax]) / 2}]]]
            }
        }
        dict set neighbour_lists [$inst getName] $neighbours
    }
    for {set round 0} {$round < 60} {incr round} {
        foreach inst $patch {
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            foreach neighbour [dict get $neighbour_lists [$inst getName]] {
                lassign $neighbour kind value
                if {$kind eq "fixed"} {
                    lassign $value x y
                } elseif {[dict exists $position $value]} {
                    lassign [dict get $position $value] x y
                } else {
                    continue
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
            if {$count} { dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
        }
    }
    foreach inst $patch {
        if {![dict exists $position [$inst getName]]} { error "functional_eco: no position for [$inst getName]" }
        lassign [dict get $position [$inst getName]] x y
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inst setPlacementStatus PLACED
    }
    detailed_placement
    check_placement
    foreach entry $start_cells {
        lassign $entry inst status
        $inst setPlacementStatus $status
    }

    # how far the legalizer took each cell from its wanted place
    set moves {}
    foreach inst $patch {
        lassign [dict get $position [$inst getName]] x y
        lassign [$inst getLocation] placed_x placed_y
        lappend moves [expr {abs($placed_x - $x) + abs($placed_y - $y)}]
    }
    set total 0
    foreach move $moves { incr total [expr {int($move)}] }
    set unit [$block getDbUnitsPerMicron]
    puts [format "functional_eco: %d cells placed, legalizing moved them %.2f um on average, %.2f um at most" \
        [llength $patch] [expr {$total / double([llength $moves]) / $unit}] \
        [expr {[lindex [lsort -real $moves] end] / double($unit)}]]
}

clocked {
    # leaves: nets of the tree, driven by a buffer or inverter, that clock
    # registers or clock gates
    foreach port [lsort -unique [dict values $patch_clocks]] {
        set leaves {}
        foreach net [dict keys [tree_nets $port]] {
            set driver ""
            set sinks 0
            set registers 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
                if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
                set cell [[[$iterm getInst] getMaster] getName]
                if {[regexp {^(SDFH|ICG)} $cell]} { incr sinks }
                if {[string match SDFH* $cell]} { incr registers }
            }
            if {$driver eq "" || !$sinks || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} continue
            lappend leaves [list $net {*}[centre_of $driver] $registers]
        }
        if {![llength $leaves]} { error "functional_eco: no clock leaf on $port" }
        puts "functional_eco: [llength $leaves] leaves on $port"
        dict set leaf_nets $port $leaves
    }
    # No leaf of the tree takes a new sink, so the start registers keep
    # their clock arrivals. Each element of the patch finds the nearest
    # leaf of its own domain, a register the nearest leaf that clocks
    # registers directly. A gate hangs on the net that drives that
    # leaf's buffer, so that its own delay takes the place of the buffer's.
    # Registers get a copy of the leaf buffer beside them, on the same net,
    # one for each leaf and at most 20 registers.
    set groups [dict create]
    set report {}
    dict for {name port} $patch_clocks {
        set inst [inst_named $name]
        lassign [centre_of $inst] x y
        set best ""
        set gate [string match ICG* [[$inst getMaster] getName]]
        foreach leaf [dict get $leaf_nets $port] {
            lassign $leaf net leaf_x leaf_y registers
            if {!$gate && !$registers} continue
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        set leaf_buffer [[driver_of $best] getInst]
        set parent [[$leaf_buffer findITerm A] getNet]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            [$inst findITerm CLK] connect $parent
            touch $parent
            lappend report "$name [$parent getName]"
        } else {
            dict lappend groups [$leaf_buffer getName] $inst
        }
    }
    set clock_buffers {}
    dict for {leaf_name sinks} $groups {
        set leaf_buffer [$block findInst $leaf_name]
        set parent [[$leaf_buffer findITerm A] getNet]
        for {set first 0} {$first < [llength $sinks]} {incr first 20} {
            set part [lrange $sinks $first [expr {$first + 19}]]
            set name eco_clkbuf_[llength $clock_buffers]_$leaf_name
            set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
            [$buffer findITerm A] connect $parent
            set net [odb::dbNet_create $block eco_clknet_[llength $clock_buffers]_$leaf_name]
            $net setSigType CLOCK
            [$buffer findITerm Y] connect $net
            set sum_x 0
            set sum_y 0
            foreach inst $part {
                [$inst findITerm CLK] connect $net
                lassign [centre_of $inst] x y
                incr sum_x $x
                incr sum_y $y
                lappend report "[$inst getName] [$net getName]"
            }
            $buffer setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
            $buffer setPlacementStatus PLACED
            touch $parent
            touch $net
            lappend clock_buffers $name
            lappend patch_cells $name
        }
    }

    # Each copy drives fewer sinks than its leaf, so it takes the size whose
    # arrival at its sinks comes closest to the mean at the leaf's own.
    source flow/node/clock_arrivals.tcl
    estimate_parasitics -placement
    foreach name $clock_buffers {
        set buffer [$block findInst $name]
        regsub {^eco_clkbuf_\d+_} $name {} leaf_name
        set leaf_net [[[$block findInst $leaf_name] findITerm Y] getNet]
        set target [mean_arrival $leaf_net]
        set best ""
        foreach size $::env(ECO_CLOCK_BUFFER_SIZES) {
            $buffer swapMaster [[ord::get_db] findMaster $size]
            set miss [expr {abs([mean_arrival [[$buffer findITerm Y] getNet]] - $target)}]
            if {$best eq "" || $miss < $best_miss} {
                set best $size
                set best_miss $miss
            }
        }
        $buffer swapMaster [[ord::get_db] findMaster $best]
        puts [format "functional_eco: %s %s, %.1f ps from its leaf's mean" $name $best $best_miss]
    }

    # the new buffers placed legally, every other cell held
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getName] in $clock_buffers} continue
        if {[$inst getPlacementStatus] in {PLACED FIRM}} {
            lappend held [list $inst [$inst getPlacementStatus]]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach entry $held { [lindex $entry 0] setPlacementStatus [lindex $entry 1] }
    check_placement
    dict for {name gate} $patch_gated_by {
        set net [[[inst_named $gate] findITerm GCLK] getNet]
        [[inst_named $name] findITerm CLK] connect $net
        touch $net
    }
    foreach line $report { puts "functional_eco: clock $line" }
    puts "functional_eco: [llength $clock_buffers] clock buffers added, [dict size $patch_clocks] sinks of the patch on\
        them or on the tree, [dict size $patch_gated_by] behind the patch's gates"
}

scanned {
    # The new registers join a chain of their own clock, spliced in ahead of
    # the existing register nearest to them. Each takes its scan enable from
    # the nearest register of the start.
    set start_flops {}
    foreach inst [scan_flops SDFH*] {
        if {[$inst getName] ni $patch_cells} { lappend start_flops $inst }
    }
    set clock_of [dict create]
    foreach port {clk pclk} {
        set nets [tree_nets $port]
        foreach inst [scan_flops SDFH*] {
            if {[dict exists $nets [[$inst findITerm CLK] getNet]]} { dict set clock_of [$inst getName] $port }
        }
    }
    foreach name $patch_cells {
        set inst [inst_named $name]
        set master [[$inst getMaster] getName]
        if {![regexp {^(SDFH|ICG)} $master]} continue
        lassign [centre_of $inst] x y
        set nearest ""
        foreach flop $start_flops {
            lassign [centre_of $flop] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $flop
                set nearest_distance $distance
            }
        }
        set enable [[$nearest findITerm SE] getNet]
        set pin [$inst findITerm SE]
        if {[$pin getNet] ne "NULL"} { $pin disconnect }
        $pin connect $enable
        touch $enable
    }
    remove_dangling_ties

    foreach port {clk pclk} {
        set new {}
        foreach name $patch_cells {
            if {[dict exists $clock_of $name] && [dict get $clock_of $name] eq $port} { lappend new [inst_named $name] }
        }
        if {![llength $new]} continue
        if {[llength $new] != [llength [lsearch -all -inline -glob [lmap inst $new { [$inst getMaster] getName }] SDFH*]]} {
            error "functional_eco: a register of the patch is not a scan flop"
        }

        # the link to splice into: the start register of this clock nearest
        # to the new registers' centre, with a scan input on a net
        set sum_x 0
        set sum_y 0
        foreach inst $new {
            lassign [centre_of $inst] x y
            incr sum_x $x
            incr sum_y $y
        }
        set cx [expr {$sum_x / [llength $new]}]
        set cy [expr {$sum_y / [llength $new]}]
        set after ""
        foreach flop $start_flops {
            if {![dict exists $clock_of [$flop getName]] || [dict get $clock_of [$flop getName]] ne $port} continue
            if {[[$flop findITerm SI] getNet] eq "NULL"} continue
            lassign [centre_of $flop] fx fy
            set distance [expr {abs($fx - $cx) + abs($fy - $cy)}]
            if {$after eq "" || $distance < $after_distance} {
                set after $flop
                set after_distance $distance
            }
        }
        if {$after eq ""} { error "functional_eco: no chain link on $port" }
        set link [[$after findITerm SI] getNet]

        # order: nearest neighbour from the link's driver
        lassign [centre_of [[driver_of $link] getInst]] x y
        set order {}
        set left $new
        while {[llength $left]} {
            set best 0
            set best_distance ""
            for {set index 0} {$index < [llength $left]} {incr index} {
                lassign [centre_of [lindex $left $index]] fx fy
                set distance [expr {abs($fx - $x) + abs($fy - $y)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            set flop [lindex $left $best]
            set left [lreplace $left $best $best]
            lappend order $flop
            lassign [centre_of $flop] x y
        }

        set previous $link
        foreach flop $order {
            set input [$flop findITerm SI]
            if {[$input getNet] ne "NULL"} { $input disconnect }
            $input connect $previous
            touch $previous
            set previous [output_net $flop]
        }
        [$after findITerm SI] disconnect
        [$after findITerm SI] connect $previous
        touch $previous
        touch $link
        puts "functional_eco: [llength $order] $port registers spliced in ahead of [$after getName]"
    }
}

global_routed {
    # Wires of every net whose pins changed are taken up, and the router
    # plans those nets again around the others.
    keep_upper_layer_nets eco
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
    global_route -start_incremental
    set destroyed 0
    foreach name [lsort -unique $touched_nets] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    global_route -end_incremental -congestion_report_file $out/global_routed_congestion.rpt
    puts "functional_eco: [llength [lsort -unique $touched_nets]] nets touched, $destroyed wires taken up"
}

detail_routed {
    detailed_route -output_drc $out/detail_routed_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
    if {[check_antennas]} { error "antenna violations after the ECO's routing" }
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    check_supply_pins
}

final {
    # Repairs on extracted wires, at SS and FF, with the ECO stage's
    # margins. Start cells are kept as they are: the repairs may buffer
    # their nets and size the patch's cells, but never touch a start cell.
    foreach corner {ss ff} { read_spef -corner $corner $out/detail_routed.spef }
    file delete $out/eco_timing.txt
    keep_upper_layer_nets eco
    set work [eco_work [eco_timing before]]
    puts "functional_eco: work [expr {[llength $work] ? $work : "none"}]"
    if {[llength $work]} {
        # The start cells are held in place and kept as they are; the
        # repairs buffer nets and size the patch's cells only.
        remove_fillers
        set patch_db_names [lmap name $patch_cells { db_name $name }]
        set kept {}
        foreach inst [$block getInsts] {
            if {[$inst getName] in $patch_db_names} continue
            $inst setDoNotTouch 1
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend kept $inst
            }
        }
        set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
        global_route -start_incremental
        repair_design_with_scan_enable $::env(SCAN_ENABLE)
        repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
        hold_by_endpoint $::env(ECO_HOLD_MARGIN) $::env(ECO_HOLD_CELL)
        detailed_placement
        global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt
        detailed_route -output_drc $out/eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
            -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
        if {[check_antennas]} { error "antenna violations after the ECO's repairs" }
        filler_placement $::env(FILL_CELLS)
        global_connect
        check_placement
        check_supply_pins
        foreach inst $kept { $inst setPlacementStatus PLACED }
        foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
    }
    check_macros
    save_stage final
    write_verilog -remove_cells $::env(FILL_CELLS) $out/final.v
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $out/final.spef
    foreach corner {ss ff} { read_spef -corner $corner $out/final.spef }
    eco_timing after
    report_stage final extracted
    save_state
    exit
}
}

# The stage's slack at SS in func. Until detailed routing the start nets
# carry release 1.1's extracted parasitics and the patch's nets none; after
# it every net is extracted again. The SPEF is read back, since arrivals
# taken straight after extraction in the same session come out late. The
# inserted stage has unplaced cells and no timing.
set figures [open $out/${stage}_figures.txt w]
puts $figures "stage $stage"
if {$stage ne "inserted"} {
    if {$stage eq "detail_routed"} {
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        write_spef $out/detail_routed.spef
        read_spef $out/detail_routed.spef
        set wires "extracted"
    } else {
        read_spef [file rootname $::env(ECO_START)].spef
        set wires "release 1.1's extracted, the patch's nets without parasitics"
    }
    puts $figures "wires $wires"
    puts $figures "setup_ss [format %.1f [worst_slack -max]]"
    puts $figures "hold_ss [format %.1f [worst_slack -min]]"
}
if {$stage eq "detail_routed"} {
    # A report with content but no violation read from it is an unread
    # format, not a clean route.
    set report [open $out/detail_routed_drc.rpt]
    set text [read $report]
    close $report
    set violations [regexp -all -line {^violation type} $text]
    if {!$violations && [string trim $text] ne ""} {
        error "functional_eco: no violation read from a non-empty $out/detail_routed_drc.rpt"
    }
    puts $figures "drc $violations"
}
close $figures

save_state
save_stage $stage
