# Worst slack at each interface of a level, from its routed netlist or from its timing view

set level $::env(VIEW_LEVEL)
set source $::env(TIMING_SOURCE)

foreach lib $::env(TIMING_LIBS) { read_liberty $lib }
read_verilog $::env(TIMING_NETLIST)
link_design $::env(TIMING_TOP)
if {$source eq "netlist"} { read_spef $::env(TIMING_SPEF) }

# The timer sees no register inside a view, so the view's budgets would count
# from its clk pin while the netlist's count from the mean arrival at its
# registers. Both sessions leave ::clock_tree_built unset, so that both count
# from the clk pin, and propagate the clocks only after the constraints.
# ::timing_view drops the driving cell, as when the views were written.
set ::timing_view 1
read_sdc $::env(TIMING_SDC)

# With a constant 1 on a clock gate's SE pin, the timer keeps only the gate's
# conditional clock arc, which is a falling one, and the registers behind it
# lose the rising edge. The constant on scan_en is therefore moved from the
# port to the flops' SE pins, which leaves the gates' SE pins free.
set gates [get_pins -quiet -of_objects [get_cells -quiet * -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
if {[lsearch [lmap pin $gates { sta::pin_sim_logic_value $pin }] 1] >= 0} {
    set flops [get_pins -of_objects [get_cells * -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
    set values [lmap pin $flops { sta::pin_sim_logic_value $pin }]
    unset_case_analysis [get_ports scan_en]
    foreach pin $flops value $values { set_case_analysis $value $pin }
    puts "timing_views: scan_en's value moved to [llength $flops] flop SE pins, [llength $gates] clock gates left free"
}
set_propagated_clock [all_clocks]

# port groups of doc/interface.rst, with the node's two reset inputs as one
set interfaces [dict get {
    iqr_tile {
        stall {stall}
        broadcasts {command_* rotation_* coefficient_* load_* tile_index* rst}
        terms {term_*}
        scan {scan_in* scan_out*}
    }
    iqr_node {
        channel_row {channel_row_*}
        chain_in {chain_in_*}
        chain_out {chain_out_*}
        fft {fft_*}
        apb {apb_*}
        resets {rst_n presetn}
        scan {scan_in* scan_out*}
    }
} $level]

set report [open $::env(TIMING_REPORT) w]
puts $report "level $level"
puts $report "source $source"
puts $report "corner $::env(TIMING_CORNER)"
puts $report "mode $::env(TIMING_MODE)"
puts $report "instances [llength [get_cells *]]"

# A port is timed when the timer finds a path from or to it. The slack
# property of a port is not used, because an input that drives nothing gets
# one from its input delay alone. A path lasts only until the next search, so
# its figures are copied at once.
proc worst_path {port delay} {
    set key [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set path [lindex [find_timing_paths $key $port -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} { return {} }
    list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]
}

set grouped {}
dict for {interface patterns} $interfaces {
    foreach pattern $patterns {
        if {![llength [get_ports -quiet $pattern]]} { error "timing_views: no port of $interface matches $pattern" }
    }
    set ports [get_ports $patterns]
    lappend grouped {*}[lmap port $ports { get_full_name $port }]
    puts $report "ports.$interface [llength $ports]"
    foreach {check delay} {setup max hold min} {
        set worst {}
        set timed 0
        foreach port $ports {
            set path [worst_path $port $delay]
            if {![llength $path]} continue
            incr timed
            if {![llength $worst] || [lindex $path 0] < [lindex $worst 0]} { set worst $path }
        }
        if {![llength $worst]} {
            puts $report "$check.$interface none 0"
        } else {
            lassign $worst slack start end
            puts $report [format "%s.%s %.2f %d %s %s" $check $interface $slack $timed $start $end]
        }
    }
}

set others [lsort [lmap port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $grouped} continue
    set name
}]]
puts $report "ports.other [llength $others] [join $others]"
close $report
