# Checks that stop the flow

# Every supply pin of every instance is on a net.
proc check_supply_pins {} {
    global_connect
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins unconnected, such as [lrange $open 0 4]"
    }
}

# Macros lie inside the core, on the manufacturing grid, in a legal
# orientation and apart from each other.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set faults {}
    set placed {}
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set name [$macro getName]
        set box [$macro getBBox]
        if {![$macro isPlaced]} { lappend faults "$name is not placed"; continue }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$macro getOrigin] x y
        if {$x % $grid || $y % $grid} { lappend faults "$name is off the manufacturing grid" }
        if {[$macro getOrient] ni $::env(MACRO_ORIENTATIONS)} { lappend faults "$name is placed [$macro getOrient]" }
        lappend placed $macro
    }
    for {set i 0} {$i < [llength $placed]} {incr i} {
        set a [[lindex $placed $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < [llength $placed]} {incr j} {
            set b [[lindex $placed $j] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend faults "[[lindex $placed $i] getName] overlaps [[lindex $placed $j] getName]"
            }
        }
    }
    if {[llength $faults]} { error "illegal macros: [join $faults {; }]" }
}

# No endpoint, input or output goes untimed.
proc check_constraints {report} {
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock \
        -multiple_clock -generated_clocks > $report
    set text [string trim [read [set file [open $report]]][close $file]]
    if {$text ne ""} { error "constraints leave gaps, see $report:\n[string range $text 0 800]" }
}
