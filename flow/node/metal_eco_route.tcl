# Metal-only ECO: routing of the nets that the patch touched, every other wire held

# The router moves neighbouring wires and clock trunks when it reroutes a
# few nets in a routed design. So this session starts from the DEF, turns
# every other net into a special net with its shapes as special wires,
# which the router treats as fixed, and routes the touched nets alone.
# Their new wiring is spliced into the ECO's DEF after.

source flow/common/setup.tcl

foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $out/rewired.def
set block [ord::get_db_block]

set file [open $out/touched.txt]
set touched [regexp -all -inline {\S+} [read $file]]
close $file
if {![llength $touched]} { error "route: no touched net" }
set touched_set [dict create]
foreach name $touched { dict set touched_set $name 1 }

# hold every other wire
set shape [odb::dbShape]
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched_set [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set box [$shape getBox]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            odb::dbSBox_create $swire $via [expr {([$box xMin] + [$box xMax]) / 2}] \
                [expr {([$box yMin] + [$box yMax]) / 2}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}

# touched nets start without wires
set cleared 0
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "route: no net $name" }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts "route: $held nets held as special wires, [llength $touched] to route, $cleared of them cleared"

# Touched nets stay on M2 to ECO_TOP_LAYER, so that the masks above it
# keep their shapes. A pin above that range is still reached by a via.
if {![info exists ::env(ECO_TOP_LAYER)] || [[ord::get_db_tech] findLayer $::env(ECO_TOP_LAYER)] eq "NULL"} {
    error "route: ECO_TOP_LAYER names no layer of the technology"
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set layer_nets $touched
set layer_range $::env(MIN_ROUTING_LAYER)-$::env(ECO_TOP_LAYER)
source $::env(NET_LAYERS_TCL)

global_route -congestion_report_file $out/route_congestion.rpt
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

write_def $out/route_scratch.def
