# ECO on a routed database: timing of both modes, repairs, incremental routing

# The mode's constraints replace the other mode's in place. Every port
# budget, case and clock is set again by each file, and new clocks start
# ideal, so the tree's arrivals are taken up once more.
proc read_mode {mode} {
    read_sdc [regsub {\.func\.sdc$} $::env(SDC) ".$mode.sdc"]
    set_propagated_clock [all_clocks]
}

proc worst_slack_of {delay corner} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { return none }
    format %.1f [get_property [lindex $paths 0] slack]
}

proc ends_under {delay corner slack} {
    llength [find_timing_paths -path_delay $delay -corner $corner -slack_max $slack \
        -endpoint_path_count 1 -group_path_count 100000 -unique_paths_to_endpoint]
}

# Figures of one mode, as name value pairs
proc mode_figures {} {
    set figures {}
    foreach corner {ss ff} {
        lappend figures setup.$corner [worst_slack_of max $corner] hold.$corner [worst_slack_of min $corner]
    }
    lappend figures tns.ss [format %.1f [total_negative_slack -corner ss -max]]
    lappend figures setup_ends_under_margin [ends_under max ss $::env(ECO_SETUP_MARGIN)]
    lappend figures hold_ends_under_margin [expr {[ends_under min ss $::env(ECO_HOLD_MARGIN)] \
        + [ends_under min ff $::env(ECO_HOLD_MARGIN)]}]
    lappend figures max_slew [sta::max_slew_violation_count] max_capacitance [sta::max_capacitance_violation_count] \
        max_fanout [sta::max_fanout_violation_count]
    return $figures
}

# Both modes, written to the ECO's timing file; the session is left in func.
proc eco_timing {label} {
    set channel [open $::out/eco_timing.txt a]
    set all {}
    foreach mode {func shift} {
        read_mode $mode
        set figures [mode_figures]
        foreach {name value} $figures { puts $channel "$label $mode $name $value" }
        dict set all $mode $figures
    }
    close $channel
    read_mode func
    return $all
}

# What the repairs must take on. Setup counts in func only, since shift runs
# at a tenth of the frequency.
proc eco_work {figures} {
    set work {}
    if {[dict get $figures func setup_ends_under_margin]} { lappend work setup }
    foreach mode {func shift} {
        if {[dict get $figures $mode hold_ends_under_margin]} { lappend work hold.$mode }
    }
    foreach mode {func shift} {
        foreach limit {max_slew max_capacitance max_fanout} {
            if {[dict get $figures $mode $limit]} { lappend work design }
        }
    }
    lsort -unique $work
}

# Repairs on the routed database, routed incrementally, then fill again
proc eco_repair {} {
    remove_fillers
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
    global_route -start_incremental
    repair_design_with_scan_enable $::env(SCAN_ENABLE)
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
    repair_hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN)

    # Hold at the scan inputs is checked in func too, so shift mostly has
    # nothing left. What is left is repaired against the shift constraints,
    # which know no functional setup, so setup is repaired again after it.
    read_mode shift
    if {[ends_under min ss $::env(ECO_HOLD_MARGIN)] + [ends_under min ff $::env(ECO_HOLD_MARGIN)]} {
        repair_hold -hold_margin $::env(ECO_HOLD_MARGIN)
        read_mode func
        repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
    } else {
        read_mode func
    }

    detailed_placement
    global_route -end_incremental -congestion_report_file $::out/eco_congestion.rpt
    detailed_route -output_drc $::out/eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
    if {[check_antennas]} { error "antenna violations after the ECO" }
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    check_supply_pins
}
