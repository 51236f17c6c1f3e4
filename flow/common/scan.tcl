# Scan insertion by database edits: flop swap after the floorplan, chains after placement

# Every DFFHQNx* becomes the SDFHx* of the same drive and Vt, with the same
# name and connections. The twin's QN has the same polarity.
proc swap_scan_flops {enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [[$block findBTerm $enable_port] getNet]
    set count 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQN(x\d+)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> drive suffix]} continue
        set twin [$db findMaster SDFH${drive}_$suffix]
        if {$twin eq "NULL"} { error "no scan twin for [[$inst getMaster] getName]" }
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { lappend pins [[$iterm getMTerm] getName] [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $twin $name]
        foreach {pin net} $pins { [$flop findITerm $pin] connect $net }
        [$flop findITerm SE] connect $enable
        incr count
    }
    puts "scan: $count flops swapped"
    set left [llength [scan_flops DFF*]]
    if {$left} { error "$left flops without a scan twin remain" }
}

# Clock gates that synthesis inferred have their test enable tied off.
proc tie_clock_gate_tests {enable_port} {
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set test [$inst findITerm SE]
        if {[$test getNet] eq $enable} continue
        $test disconnect
        $test connect $enable
    }
    remove_dangling_ties
}

# Ties, buffers and inverters left without a load after rewiring go, along
# with their nets, until none is left. Spare cells are dont_touch and stay.
proc remove_dangling_ties {} {
    set block [ord::get_db_block]
    set removed 1
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            if {![regexp {^(TIE|BUF|INV|HB)} [[$inst getMaster] getName]]} continue
            if {[$inst isDoNotTouch]} continue
            set outputs {}
            set used 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                lappend outputs $net
                if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { set used 1 }
            }
            if {$used} continue
            odb::dbInst_destroy $inst
            foreach net $outputs { odb::dbNet_destroy $net }
            set removed 1
        }
    }
}

proc scan_flops {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} { lappend found $inst }
    }
    return $found
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Chains of equal length by location. The flops are cut into horizontal
# bands, one per chain, from south to north. Each chain runs east along the
# upper half of its band and back west along the lower half, so that both
# of its ends lie near the scan pins on the west edge.
proc stitch_scan_chains {count in_port out_port} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [scan_flops SDFH*] { lappend flops [list $inst {*}[centre $inst]] }
    set flops [lsort -integer -index 2 $flops]
    set total [llength $flops]
    set report {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set band [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
        set half [expr {[llength $band] / 2}]
        set lower [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
        set upper [lsort -integer -index 1 [lrange $band $half end]]
        set order [lmap entry [concat $upper $lower] { lindex $entry 0 }]

        # A flop that drives a port already must not end the chain.
        for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
            set net [[[lindex $order $last] findITerm QN] getNet]
            if {$net eq "NULL" || [llength [$net getBTerms]] == 0} break
        }
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

        set previous [port_net $in_port\[$chain\]]
        foreach flop $order {
            set input [$flop findITerm SI]
            if {[$input getNet] ne "NULL"} { $input disconnect }
            $input connect $previous
            set previous [output_net $flop]
        }
        drive_port $out_port\[$chain\] $previous
        lappend report "chain $chain: [llength $order] flops"
    }
    puts "scan: [join $report {, }]"
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {flop} {
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
        $output connect $net
    }
    return $net
}

# The RTL ties the scan outputs low; the port moves to the chain's last flop.
proc drive_port {name net} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    if {[$bterm getNet] ne "NULL"} { $bterm disconnect }
    $bterm connect $net
    remove_dangling_ties
}

# Every mode holds the scan enable constant, so repairs pass its net by and
# its slew goes unchecked. Its buffer tree is repaired with the case analysis
# lifted for the moment, then the functional value is set again.
proc repair_design_with_scan_enable {port} {
    unset_case_analysis [get_ports $port]
    repair_design
    set_case_analysis 0 [get_ports $port]
}
