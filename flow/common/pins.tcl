# Pin placement procedures

# Ports whose names match any of the patterns, bus bits from the highest index down.
proc ports_matching {patterns} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend found $name; break }
        }
    }
    lsort -command compare_port_names $found
}

proc compare_port_names {a b} {
    regexp {^(.*?)(?:\[(\d+)\])?$} $a -> base_a index_a
    regexp {^(.*?)(?:\[(\d+)\])?$} $b -> base_b index_b
    if {$base_a ne $base_b} { return [string compare $base_a $base_b] }
    if {$index_a eq "" || $index_b eq ""} { return 0 }
    expr {$index_b - $index_a}
}

# Places ports on the west edge, one per step tracks, from the track at
# start_y going north (direction 1) or south (-1). Returns the next free y.
proc place_west_column {ports layer start_y step direction} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set width [ord::dbu_to_microns [$tech_layer getWidth]]
    set length [expr {4 * $width}]
    set y $start_y
    foreach port $ports {
        place_pin -pin_name $port -layer $layer -location [list [expr {$length / 2}] $y] \
            -pin_size [list $length $width]
        set y [expr {$y + $direction * $step}]
    }
    return $y
}

# y of the layer's horizontal track nearest to y
proc track_y {layer y} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set pitch [ord::dbu_to_microns [lindex [$grid getGridPatternY 0] 2]]
    set origin [ord::dbu_to_microns [lindex [$grid getGridPatternY 0] 0]]
    expr {$origin + round(($y - $origin) / $pitch) * $pitch}
}

proc track_pitch {layer} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    ord::dbu_to_microns [lindex [$grid getGridPatternY 0] 2]
}
