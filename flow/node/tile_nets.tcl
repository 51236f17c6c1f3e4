# Nets into the tiles and their budgets

proc broadcast_pattern {} {
    return {^u_sequencer\.((command|rotation|coefficient|load)_(valid|operation|slot|entry|cosine|sine_real|sine_imag|quad|data)|stall)(\\|\[|\$)|^tile_rst}
}

# Paths into the tiles meet their library setup with room to spare, but the
# specification gives the top only part of the period up to a tile pin
# (TILE_STALL_BUDGET for the stall, TILE_INPUT_BUDGET for the other
# registered inputs). Repairs are held to these by path delays on the pins,
# which count the pin's setup and the uncertainty against the limit, so
# both are added back. Returns the pins, to take the path delays off later.
proc hold_tile_budgets {} {
    set period [get_property [get_clocks clk] period]
    set held {}
    foreach name [budget_pin_names] {
        set path [find_timing_paths -to [get_pins u_tile_0/$name] -path_delay max]
        if {$path eq ""} continue
        set budget [expr {$name eq "stall" ? $::env(TILE_STALL_BUDGET) : $::env(TILE_INPUT_BUDGET)}]
        set pins [get_pins u_tile_*/$name]
        set_max_delay [expr {$budget + $period - [get_property $path required]}] -to $pins
        lappend held {*}$pins
    }
    return $held
}

# Latest arrival at the tile pins against the budgets, under ideal clocks
proc report_tile_budgets {file} {
    set channel [open $file a]
    puts $channel "\ntile budgets (ps)"
    foreach group {stall inputs} budget [list $::env(TILE_STALL_BUDGET) $::env(TILE_INPUT_BUDGET)] {
        set worst -1e9
        set where ""
        foreach name [budget_pin_names] {
            if {($name eq "stall") != ($group eq "stall")} continue
            foreach path [find_timing_paths -to [get_pins u_tile_*/$name] -path_delay max -endpoint_path_count 1 -group_path_count 16] {
                set arrival [get_property $path arrival]
                if {$arrival > $worst} { set worst $arrival; set where [get_full_name [$path endpoint]] }
            }
        }
        puts $channel [format "%-7s budget %4.0f  worst %6.1f  %s  %s" $group $budget $worst \
            [expr {$worst <= $budget ? "met" : "missed"}] $where]
    }
    close $channel
}

proc budget_pin_names {} {
    set names {}
    foreach iterm [[[ord::get_db_block] findInst u_tile_0] getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[regexp {^(clk|scan_en|scan_in|tile_index)} $name]} continue
        lappend names $name
    }
    return $names
}

# Nets on the worst path from each core scan input to its tile's first
# chain pin, buffers included
proc scan_input_nets {} {
    set nets {}
    foreach path [find_timing_paths -from [get_ports scan_in*] -to [get_pins u_tile_*/scan_in*] \
            -path_delay max -group_path_count 64 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            lappend nets [get_full_name [get_nets -of_objects [get_property $point pin]]]
        }
    }
    lsort -unique $nets
}

# Nets of the pass-through bus, buffers included: from fft_in to the first
# stage, from the first stage to the second and from the second to fft_out
proc pass_through_nets {} {
    set first [get_cells u_pass_through.first_stage_*]
    set second [get_cells u_pass_through.second_stage_*]
    set nets {}
    foreach {from to} [list [get_ports fft_in_*] $first $first $second $second [get_ports fft_out_*]] {
        foreach path [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1000 \
                -endpoint_path_count 1] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_register_clock]} continue
                lappend nets [get_full_name [get_nets -of_objects $pin]]
            }
        }
    }
    lsort -unique $nets
}

# The scan inputs and the pass-through bus are kept on their upper layers.
# The ranges are not kept in the database, so each stage sets them again.
proc keep_upper_layer_nets {stage} {
    if {![info exists ::env(NET_LAYERS_TCL)]} {
        error "$stage: NET_LAYERS_TCL names no layer hook, and the scan inputs would miss their budget"
    }
    foreach {layer_nets layer_range kind} [list [scan_input_nets] $::env(SCAN_INPUT_LAYERS) "scan input" \
            [pass_through_nets] $::env(PASS_THROUGH_LAYERS) "pass-through"] {
        source $::env(NET_LAYERS_TCL)
        puts "$stage: [llength $layer_nets] $kind nets on $layer_range"
    }
}
