# Core clock nets and clock arrivals at SS over both levels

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

# Clock arrival at SS over the core clock's register and SRAM pins and the
# registers inside the tiles (the tile's pin plus TILE_CLOCK_MIN and
# TILE_CLOCK_MAX). Returns mean, least, most and count, for all of them and
# for each kind.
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
