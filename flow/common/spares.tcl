# Spare cell groups: placed to a plan after global placement, then fixed

# A group is SPARE_GROUP side by side in one row, with a TIEHI and a TIELO of
# its own. Cells are named spare_gNNN_NN_<cell> so that the checks find a
# group and its members by name alone. The database calls DEF's FIXED status
# LOCKED.
proc spare_name {group index master} {
    regsub {_ASAP7_75t_\w+$} [$master getName] {} cell
    format "spare_g%03d_%02d_%s" $group $index [string tolower $cell]
}

proc spare_masters {} {
    set db [ord::get_db]
    set masters {}
    foreach name [concat $::env(SPARE_GROUP) $::env(SPARE_TIE_HIGH) $::env(SPARE_TIE_LOW)] {
        set master [$db findMaster $name]
        if {$master eq "NULL"} { error "spares: no cell $name" }
        lappend masters $master
    }
    return $masters
}

proc spare_width {masters} {
    set width 0
    foreach master $masters { incr width [$master getWidth] }
    return $width
}

# Occupied spans of each row, in DBU along the row, from every fixed or firm
# instance (taps, macros) and every hard blockage. Rows are keyed by their
# database handle, since rows cut by a macro share a y.
proc spare_occupancy {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
        lappend boxes [$inst getBBox]
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
        lappend boxes [$blockage getBBox]
    }
    set occupied [dict create]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set spans {}
        foreach box $boxes {
            if {[$box yMax] <= [$row_box yMin] || [$box yMin] >= [$row_box yMax]} continue
            if {[$box xMax] <= [$row_box xMin] || [$box xMin] >= [$row_box xMax]} continue
            lappend spans [list [$box xMin] [$box xMax]]
        }
        dict set occupied $row $spans
    }
    return $occupied
}

# Left edge of the free stretch of a row, on the site grid, that holds width
# and lies closest to x, or "" if none does. Bounds are in DBU.
proc spare_slot {row spans x width left right} {
    set row_box [$row getBBox]
    set site [$row getSpacing]
    set origin [$row_box xMin]
    set left [expr {max($left, $origin)}]
    set right [expr {min($right, [$row_box xMax])}]
    set best ""
    set edge $left
    foreach span [concat [lsort -integer -index 0 $spans] [list [list $right $right]]] {
        lassign $span start end
        set gap_end [expr {min($start, $right)}]
        set low [expr {$origin + (($edge - $origin + $site - 1) / $site) * $site}]
        set high [expr {$origin + (($gap_end - $width - $origin) / $site) * $site}]
        if {$high >= $low} {
            set wanted [expr {$origin + (($x - $width / 2 - $origin) / $site) * $site}]
            set slot [expr {min(max($wanted, $low), $high)}]
            if {$best eq "" || abs($slot + $width / 2 - $x) < abs($best + $width / 2 - $x)} { set best $slot }
        }
        set edge [expr {max($edge, $end)}]
    }
    return $best
}

# Places one group as near (x, y) as the rows allow, inside the bounds, and
# returns its cells. Units are DBU.
proc place_spare_group {group x y bounds clock_net} {
    global spare_occupied
    set block [ord::get_db_block]
    set masters [spare_masters]
    set width [spare_width $masters]
    lassign $bounds left bottom right top

    set best ""
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] < $bottom || [$row_box yMax] > $top} continue
        set slot [spare_slot $row [dict get $spare_occupied $row] $x $width $left $right]
        if {$slot eq ""} continue
        set cost [expr {abs($slot + $width / 2 - $x) + abs(([$row_box yMin] + [$row_box yMax]) / 2 - $y)}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $row $slot] }
    }
    if {$best eq ""} { error "spares: no room for group $group near ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])" }
    lassign $best cost row slot
    dict lappend spare_occupied $row [list $slot [expr {$slot + $width}]]

    set high [odb::dbNet_create $block [format "spare_g%03d_high" $group]]
    set low [odb::dbNet_create $block [format "spare_g%03d_low" $group]]
    set scan_enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
    set cells {}
    set index 0
    foreach master $masters {
        set inst [odb::dbInst_create $block $master [spare_name $group $index $master]]
        $inst setOrient [$row getOrient]
        $inst setLocation $slot [[$row getBBox] yMin]
        $inst setPlacementStatus LOCKED
        set slot [expr {$slot + [$master getWidth]}]
        incr index
        lappend cells $inst

        # Flops are clocked and scanned, every other input tied. NAND and AOI
        # inputs go high, the rest low, so that each output sits at a known
        # value and both ties have a load.
        set cell [$master getName]
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm getSigType] in {POWER GROUND}} continue
            if {[$iterm isOutputSignal]} {
                if {[string match TIEHI* $cell]} { $iterm connect $high }
                if {[string match TIELO* $cell]} { $iterm connect $low }
                continue
            }
            switch -glob -- $cell,$pin {
                SDFH*,CLK { $iterm connect $clock_net }
                SDFH*,SE { $iterm connect $scan_enable }
                SDFH*,SI { }
                SDFH*,D { $iterm connect $low }
                NAND*,* - AOI*,* { $iterm connect $high }
                default { $iterm connect $low }
            }
        }
        if {![string match SDFH* $cell]} { $inst setDoNotTouch 1 }
    }
    $high setDoNotTouch 1
    $low setDoNotTouch 1
    return $cells
}

# Group centres on an even grid over a box: the count along each side is
# what keeps the step at or under the pitch.
proc spare_grid {box pitch} {
    lassign $box left bottom right top
    set columns [expr {max(1, int(ceil(($right - $left) / double($pitch))))}]
    set rows [expr {max(1, int(ceil(($top - $bottom) / double($pitch))))}]
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend points [list [expr {round($left + ($column + 0.5) * ($right - $left) / double($columns))}] \
                [expr {round($bottom + ($row + 0.5) * ($top - $bottom) / double($rows))}]]
        }
    }
    return $points
}

# Spare flops take no dont_touch until the tree is built, since the tree
# builder sizes and clusters only what it may touch.
proc fix_spare_flops {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_g* [$inst getName]]} continue
        $inst setDoNotTouch 1
        incr count
    }
    puts "spares: $count cells dont_touch"
}

proc report_spares {} {
    set groups {}
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_g(\d+)_} [$inst getName] -> group]} continue
        dict incr groups $group
        incr count
    }
    puts "spares: [dict size $groups] groups, $count cells"
}
