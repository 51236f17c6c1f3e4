# Node static drop at the typical corner, fed at the bumps

source flow/common/setup.tcl

# typical views
foreach lib $::env(LIB_FILES) {
    regsub {_SS_} $lib {_TT_} lib
    regsub {_ss\.lib$} $lib {_tt.lib} lib
    read_liberty $lib
}
read_db $out/$::env(STAGE).odb
read_constraints

# The kit gives M8 and M9 no resistance, so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement

set supply $::env(SUPPLY_VOLTS)
set_pdnsim_net_voltage -net VDD -voltage $supply

# The SRAMs and tiles have no power in their views, so they draw their
# budgets, spread over their supply pins.
if {![string is double -strict $::env(TILE_POWER_MW)]} {
    error "ir: no measured tile power ($::env(TILE_POWER_MW))"
}
puts "ir: tiles at $::env(TILE_POWER_MW) mW each, SRAMs at $::env(SRAM_POWER_MW) mW each"
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x128 { set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(SRAM_POWER_MW) / 1000.0}] }
        iqr_tile { set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(TILE_POWER_MW) / 1000.0}] }
    }
}
report_power

# bumps
# Bump sites lie on a square grid of BUMP_PITCH, centred on the die, and
# alternate between VDD and VSS like a chessboard. A bump feeds every M9
# strap of its net under its pad, at three points along the strap.
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set pitch $::env(BUMP_PITCH)
set pad $::env(BUMP_SIZE)
set columns [expr {int($width / $pitch)}]
set rows [expr {int($height / $pitch)}]
set first_x [expr {($width - ($columns - 1) * $pitch) / 2}]
set first_y [expr {($height - ($rows - 1) * $pitch) / 2}]

proc strap_centres {net_name} {
    set centres {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
            lappend centres [list [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]] \
                [ord::dbu_to_microns [$wire yMin]] [ord::dbu_to_microns [$wire yMax]]]
        }
    }
    return $centres
}

set sources {}
foreach net {VDD VSS} parity {0 1} {
    set straps [strap_centres $net]
    set points {}
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            if {($column + $row) % 2 != $parity} continue
            set x [expr {$first_x + $column * $pitch}]
            set y [expr {$first_y + $row * $pitch}]
            foreach strap $straps {
                lassign $strap centre low high
                if {abs($centre - $x) > $pad / 2} continue
                foreach dy [list [expr {-$pad / 3}] 0 [expr {$pad / 3}]] {
                    set point_y [expr {$y + $dy}]
                    if {$point_y > $low && $point_y < $high} { lappend points [list $centre $point_y] }
                }
            }
        }
    }
    if {![llength $points]} { error "no M9 strap of $net under a bump" }
    dict set sources $net $points

    set file [open $out/ir_$net.vsrc w]
    foreach point $points { puts $file [format "%.3f,%.3f,1.0,%s" {*}$point [expr {$net eq "VDD" ? $supply : 0}]] }
    close $file
}

# feed points for the sign-off configuration, four to a line
set file [open $out/ir_sources.toml w]
foreach net {VDD VSS} {
    puts $file "sources.$net = \["
    set points [dict get $sources $net]
    for {set index 0} {$index < [llength $points]} {incr index 4} {
        set line [lmap point [lrange $points $index [expr {$index + 3}]] { format {["M9", %.3f, %.3f]} {*}$point }]
        puts $file "    [join $line {, }],"
    }
    puts $file "\]"
}
close $file

# drop
set worst 0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $out/ir_$net.vsrc -voltage_file $out/ir_$net.csv
    set file [open $out/ir_$net.csv]
    gets $file
    set low $supply
    set high 0
    while {[gets $file line] >= 0} {
        set volts [lindex [split $line ,] end]
        set low [expr {min($low, $volts)}]
        set high [expr {max($high, $volts)}]
    }
    close $file
    set drop [expr {$net eq "VDD" ? $supply - $low : $high}]
    set percent [expr {100.0 * $drop / $supply}]
    puts [format "ir: %s %.1f mV, %.2f%% over %d feed points" $net [expr {1000 * $drop}] $percent [llength [dict get $sources $net]]]
    set worst [expr {max($worst, $percent)}]
}
if {$worst > $::env(IR_LIMIT_PCT)} {
    error [format "ir: %.2f%% drop, over the node's %.1f%%" $worst $::env(IR_LIMIT_PCT)]
}
