# Flat timing of the routed node with its 16 routed tiles, one corner and one mode

source flow/node/clock_arrivals.tcl

set out $::env(OUT)
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set report_file $::env(TIMING_REPORT)

# The tile is linked from its own netlist, so neither its abstract nor its
# timing view is read.
foreach lef $::env(TIMING_LEFS) { read_lef $lef }
foreach lib $::env(TIMING_LIBS) { read_liberty $lib }
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(NODE_NETLIST)
link_design -hier iqr_node

# tile instances
# Linking with hierarchy gives each tile a module of its own name, so the
# instances are read from the netlist instead.
set netlist [open $::env(NODE_NETLIST)]
set text [read $netlist]
close $netlist
set tiles [lmap {match name} [regexp -all -inline -line {^\s*iqr_tile\s+(\S+)\s*\(} $text] { set name }]
set tiles [lsort -dictionary $tiles]
if {[llength $tiles] != 16} { error "flat_timing: [llength $tiles] tiles in $::env(NODE_NETLIST), 16 expected" }

# DR-8 paths through the tiles' boundary pins: the stall, the broadcasts
# into the tiles and the tiles' terms into the gather
set groups [dict create stall {stall} broadcast {command_* rotation_* coefficient_*} gather {term_*}]
dict for {group ports} $groups {
    set pins {}
    foreach tile $tiles {
        foreach port $ports { lappend pins {*}[get_pins -quiet $tile/$port] }
    }
    if {![llength $pins]} { error "flat_timing: no tile pins found for the $group paths" }
    dict set groups $group $pins
}

# parasitics of the top, then of each tile at its place
read_spef $::env(NODE_SPEF)
foreach tile $tiles { read_spef -path $tile $::env(TILE_SPEF) }

# The tree is built, so the port budgets count from its mean arrival.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

set report [open $report_file w]
puts $report "corner $corner"
puts $report "mode $mode"
puts $report "cells [llength [[ord::get_db_block] getInsts]]"
puts $report "tiles [llength $tiles]"
dict for {group pins} $groups { puts $report "pins.$group [llength $pins]" }

# check_setup prints nothing when every endpoint is constrained.
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints }
if {[string trim $unconstrained] eq ""} {
    puts $report "unconstrained 0"
} elseif {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $unconstrained -> count]} {
    puts $report "unconstrained $count"
} else {
    error "flat_timing: unread check_setup output:\n$unconstrained"
}

# Every driver with a load must carry parasitics from one of the two SPEF
# files. The adders' unused carry outputs drive no net and are left out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} \
        $annotation -> count listed partial]} {
    error "flat_timing: no count of unannotated drivers in:\n$annotation"
}
set unannotated {}
foreach pin [regexp -all -inline {\S+} $listed] {
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    if {![llength $net]} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { lappend unannotated $pin }
}
puts $report "unannotated [llength $unannotated] of $count, partially $partial [lrange $unannotated 0 4]"

proc worst {args} {
    set ends [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} { return "none" }
    format %.1f [get_property [lindex $ends 0] slack]
}

foreach {check delay} {setup max hold min} {
    puts $report "$check [worst -path_delay $delay]"
    dict for {group pins} $groups {
        puts $report "$check.$group [worst -path_delay $delay -through $pins]"
    }
}

# Earliest arrival at the tiles' stall and broadcast pins. The tile times
# hold on these pins from a minimum input delay after the clock at its
# registers, so each pin's earliest arrival is set against the clock at every
# register and clock gate behind it in the tile's netlist.

# stall and broadcast ports of one tile, from its netlist
set tile_netlist [open $::env(TILE_NETLIST)]
set tile_text [read $tile_netlist]
close $tile_netlist
set tile_ports 0
foreach {match high low name} [regexp -all -inline -line {^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $tile_text] {
    if {[regexp {^(stall|command_|rotation_|coefficient_)} $name]} {
        incr tile_ports [expr {$high eq "" ? 1 : abs($high - $low) + 1}]
    }
}

# The tile's own hold check adds its minimum input delay to the early clock
# at its reference register, so the margin that is held to it takes the
# early clock as well. The margin against the late clock is reported too.
# The timer gives a module pin the arrival of either end of its net, so the
# data is taken at the net's driver instead. That leaves the wire to the
# tile's edge out, and the margins err low.
set measured 0
set missing {}
set captures [dict create]
set earliest [dict create]
foreach group {stall broadcast} {
    foreach pin [dict get $groups $group] {
        set name [get_full_name $pin]
        set tile [lindex [split $name /] 0]
        set drivers {}
        foreach net_pin [get_pins -of_objects [get_nets -of_objects $pin]] {
            if {[get_property $net_pin direction] eq "output" && ![get_property $net_pin is_hierarchical]} {
                lappend drivers $net_pin
            }
        }
        set data [expr {[llength $drivers] == 1 ? [get_property [lindex $drivers 0] arrival_min] : "INF"}]
        set ends [get_fanout -from $pin -endpoints_only]
        if {abs($data) > 1e6 || ![llength $ends]} {
            lappend missing $name
            continue
        }
        incr measured
        foreach end $ends {
            set register [get_cells -of_objects $end]
            set register_name [get_full_name $register]
            set clock_pin [get_pins -quiet -of_objects $register -filter "is_clock == 1"]
            if {![string match $tile/* $register_name] || [llength $clock_pin] != 1} {
                lappend missing [get_full_name $end]
                continue
            }
            dict set captures $register_name 1
            foreach {key arrival} [list $group arrival_min_rise late arrival_max_rise] {
                set clock [get_property $clock_pin $arrival]
                if {abs($clock) > 1e6} {
                    lappend missing [get_full_name $clock_pin]
                    continue
                }
                set margin [expr {$data - $clock}]
                if {![dict exists $earliest $key] || $margin < [lindex [dict get $earliest $key] 0]} {
                    dict set earliest $key [list $margin $name $register_name]
                }
            }
        }
    }
}

# worst margins with their pins and registers
puts $report "earliest.ports $tile_ports"
puts $report "earliest.pins $measured"
puts $report "earliest.registers [dict size $captures]"
puts $report "earliest.missing [llength $missing] [join [lrange $missing 0 4]]"
foreach key {stall broadcast late} {
    if {![dict exists $earliest $key]} {
        puts $report "earliest.$key none"
        continue
    }
    lassign [dict get $earliest $key] margin pin register_name
    puts $report [format "earliest.%s %.1f %s %s" $key $margin $pin $register_name]
}

# nets of a clock's tree, through buffers, inverters and clock gates
proc clock_nets {port} {
    set found [dict create [[[ord::get_db_block] findBTerm $port] getNet] 1]
    set pending [dict keys $found]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set cell [[[$iterm getInst] getMaster] getName]
            if {![regexp {^(BUF|INV|CKINV|ICG)} $cell]} continue
            if {[string match ICG* $cell] && [[$iterm getMTerm] getName] ne "CLK"} continue
            foreach output [[$iterm getInst] getITerms] {
                set next [$output getNet]
                if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $found $next]} {
                    dict set found $next 1
                    lappend pending $next
                }
            }
        }
    }
    return $found
}

# Registers behind the ports that match the patterns: from each input to
# the D pins of the first registers, and from each output back to the
# registers that drive it. Clock gates and SRAMs end a trace.
proc port_registers {patterns} {
    set block [ord::get_db_block]
    set found [dict create]
    foreach direction {INPUT OUTPUT} {
        set forward [expr {$direction eq "INPUT"}]
        set nets {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getIoType] ne $direction || [$bterm getNet] eq "NULL"} continue
            foreach pattern $patterns {
                if {[string match $pattern [$bterm getName]]} {
                    lappend nets [$bterm getNet]
                    break
                }
            }
        }
        set seen [dict create]
        foreach net $nets { dict set seen $net 1 }
        for {set index 0} {$index < [llength $nets]} {incr index} {
            foreach iterm [[lindex $nets $index] getITerms] {
                if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master]} {
                    if {!$forward || [[$iterm getMTerm] getName] eq "D"} { dict set found [$inst getName] 1 }
                    continue
                }
                if {[regexp {^(ICG|fakeram_)} $master]} continue
                foreach other [$inst getITerms] {
                    if {$forward ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
                    set next [$other getNet]
                    if {$next ne "NULL" && ![dict exists $seen $next]} {
                        dict set seen $next 1
                        lappend nets $next
                    }
                }
            }
        }
    }
    dict keys $found
}

if {$mode eq "func"} {
    set core_nets [clock_nets clk]
    set apb_nets [clock_nets pclk]
    set kinds [dict create top {} tile {} sram {}]
    set apb_arrivals {}
    set unreached {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            set iterm [$inst findITerm CLK]
            set kind [expr {[string match u_tile_* [$inst getName]] ? "tile" : "top"}]
        } elseif {$master eq "fakeram_256x128"} {
            set iterm [$inst findITerm clk]
            set kind sram
        } else {
            continue
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $apb_nets $net]} {
            lappend apb_arrivals [pin_arrival [get_pins [$inst getName]/CLK]]
            continue
        }
        if {$net eq "NULL" || ![dict exists $core_nets $net]} {
            lappend unreached [$inst getName]
            continue
        }
        dict lappend kinds $kind [pin_arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
    }

    # clock arrivals at every register and SRAM clock pin of both levels
    if {$corner eq "ss"} {
        dict for {kind arrivals} $kinds {
            lassign [spread $arrivals] mean low high count
            puts $report [format "clock.%s %d %.1f %.1f %.1f" $kind $count $mean $low $high]
        }
        lassign [spread [concat {*}[dict values $kinds]]] mean low high count
        puts $report [format "clock.all %d %.1f %.1f %.1f" $count $mean $low $high]
        puts $report "clock.unreached [llength $unreached] [lrange $unreached 0 4]"
    }

    # The port budgets count from the mean arrival on each clock, so both
    # means are given at each corner beside the interfaces' registers.
    lassign [spread [concat {*}[dict values $kinds]]] mean low high count
    puts $report [format "arrival.clk %d %.1f %.1f %.1f" $count $mean $low $high]
    lassign [spread $apb_arrivals] mean low high count
    puts $report [format "arrival.pclk %d %.1f %.1f %.1f" $count $mean $low $high]

    # registers behind each interface
    set interfaces {
        channel_row clk {channel_row_*}
        chain_in clk {chain_in_*}
        chain_out clk {chain_out_*}
        pass_first clk {fft_in_*}
        pass_second clk {fft_out_*}
        apb pclk {apb_*}
    }
    foreach {interface clock patterns} $interfaces {
        set nets [expr {$clock eq "clk" ? $core_nets : $apb_nets}]
        set arrivals {}
        foreach name [port_registers $patterns] {
            set net [[[[ord::get_db_block] findInst $name] findITerm CLK] getNet]
            if {$net eq "NULL" || ![dict exists $nets $net]} {
                error "flat_timing: $name, behind the $interface ports, is not on $clock"
            }
            lappend arrivals [pin_arrival [get_pins $name/CLK]]
        }
        lassign [spread $arrivals] mean low high count
        puts $report [format "arrival.%s %d %.1f %.1f %.1f" $interface $count $mean $low $high]
    }
}
close $report

# worst paths for the record
foreach delay {max min} {
    report_checks -path_delay $delay -format full_clock_expanded -fields {slew cap fanout} -digits 1
    dict for {group pins} $groups {
        puts "flat_timing: worst $delay path through the tiles' $group pins"
        report_checks -path_delay $delay -through $pins -fields {slew cap fanout} -digits 1
    }
}
