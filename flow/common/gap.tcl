# Timing gap before repair
#
# Writes the worst setup slack of every endpoint, and the full path to the
# worst endpoint of each register family (the endpoint's name with its
# indices taken out), so that scripts/gap_table.py can tabulate the slack of
# each pipeline stage and the logic on its worst path before repair closes
# it to its own margin. Call it with the parasitics already estimated.

proc gap_family {name} {
    regsub -all {\[[0-9]+\]} $name {[]} name
    regsub {\$_[A-Z_]+_$} $name {} name
    return $name
}

proc report_gap {file} {
    set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
    set channel [open $file w]
    puts $channel "# endpoints [llength $ends]"
    set worst [dict create]
    foreach end $ends {
        set pin [get_property $end endpoint]
        set start [get_property $end startpoint]
        set slack [get_property $end slack]
        set pin_name [get_full_name $pin]
        set start_name [get_full_name $start]
        puts $channel [format "endpoint %s %s %.1f" $pin_name $start_name $slack]
        # the instance part of a pin, or a port's own name
        set parts [split $pin_name /]
        set family [gap_family [expr {[llength $parts] > 1 ? [join [lrange $parts 0 end-1] /] : $pin_name}]]
        if {![dict exists $worst $family] || $slack < [lindex [dict get $worst $family] 1]} {
            dict set worst $family [list $pin $slack]
        }
    }
    dict for {family entry} $worst {
        lassign $entry pin slack
        puts $channel "path $family"
        with_output_to_variable text {
            report_checks -to $pin -path_delay max -fields {input_pins fanout cap slew} -digits 1
        }
        puts $channel $text
        puts $channel "end_path"
    }
    close $channel
}
