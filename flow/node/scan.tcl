# Node scan chains: the top's flops joined to the tile chains, and the pclk chain

# Nets of one clock from its port, through clock gates, buffers and inverters.
proc clock_nets {port} {
    set found [list [port_net $port]]
    for {set index 0} {$index < [llength $found]} {incr index} {
        foreach iterm [[lindex $found $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set cell [[[$iterm getInst] getMaster] getName]
            if {![regexp {^(ICG|BUF|INV|HB)} $cell]} continue
            if {[string match ICG* $cell] && [[$iterm getMTerm] getName] ne "CLK"} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $found} {
                    lappend found [$output getNet]
                }
            }
        }
    }
    return $found
}

proc flops_on {nets} {
    set flops {}
    foreach inst [scan_flops SDFH*] {
        if {[[$inst findITerm CLK] getNet] in $nets} { lappend flops [list $inst {*}[centre $inst]] }
    }
    return $flops
}

# A chain's order through a band of flops: east along its upper half and
# back west along its lower half, so that it ends near the west edge. The
# last flop must not be a synchronizer's first stage or drive a port.
proc serpentine {band} {
    set half [expr {[llength $band] / 2}]
    set band [lsort -integer -index 2 $band]
    set lower [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set upper [lsort -integer -index 1 [lrange $band $half end]]
    set order [lmap entry [concat $upper $lower] { lindex $entry 0 }]
    for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
        set flop [lindex $order $last]
        if {[string match *sync*first_stage* [$flop getName]]} continue
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] == 0} break
    }
    concat [lreplace $order $last $last] [list [lindex $order $last]]
}

proc chain_flops {order start out_port} {
    set previous $start
    foreach flop $order {
        set input [$flop findITerm SI]
        if {[$input getNet] ne "NULL"} { $input disconnect }
        $input connect $previous
        set previous [output_net $flop]
    }
    drive_port $out_port $previous
}

# Chains 0 to 15 leave tile c on its last chain and pass through a band of
# the top's clk flops before scan_out[c]. Tile rows run north first, so
# chain c takes band 15 - c of 16, counted from the south.
proc stitch_node_chains {core_chains in_port out_port} {
    set pclk_flops [flops_on [clock_nets pclk]]
    set pclk_names [lmap entry $pclk_flops { [lindex $entry 0] getName }]
    set core_flops {}
    foreach entry [flops_on [clock_nets clk]] {
        if {[[lindex $entry 0] getName] ni $pclk_names} { lappend core_flops $entry }
    }
    set all [llength [scan_flops SDFH*]]
    if {[llength $core_flops] + [llength $pclk_flops] != $all} {
        error "scan: [expr {$all - [llength $core_flops] - [llength $pclk_flops]}] flops are on neither clock"
    }

    set core_flops [lsort -integer -index 2 $core_flops]
    set total [llength $core_flops]
    set report {}
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set band [expr {$core_chains - 1 - $chain}]
        set flops [lrange $core_flops [expr {$band * $total / $core_chains}] \
            [expr {($band + 1) * $total / $core_chains - 1}]]
        set tile_end [[[ord::get_db_block] findBTerm $out_port\[$chain\]] getNet]
        $tile_end rename u_tile_${chain}_scan_end
        chain_flops [serpentine $flops] $tile_end $out_port\[$chain\]
        lappend report "chain $chain: tile and [llength $flops] flops"
    }

    chain_flops [serpentine $pclk_flops] [port_net $in_port\[$core_chains\]] $out_port\[$core_chains\]
    lappend report "chain $core_chains: [llength $pclk_flops] pclk flops"
    puts "scan: [join $report {, }]"
}
