# Node views for the chip: abstract, timing model at one corner and constraints

source flow/common/setup.tcl

set corner $::env(VIEW_CORNER)
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $out/final.odb

set ::clock_tree_built 1
set ::timing_view 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $out/final.spef

write_timing_model -library_name iqr_node_$corner $out/iqr_node_$corner.lib

# The writer's minimum period adds a margin for gate inputs that a reset in
# the chip could switch together, which neither the node's own timing nor
# sign-off counts. At SS it put clk over 1 ns although the node meets 1 ns,
# so each clock pin gets the period of the node's own paths instead.
set file [open $out/iqr_node_$corner.lib]
set model [read $file]
close $file
foreach clock [all_clocks] {
    with_output_to_variable report { report_clock_min_period -clocks $clock }
    if {![regexp {period_min = ([0-9.]+)} $report -> period] || $period <= 0} {
        error "views: no minimum period of [get_name $clock] in: $report"
    }
    set pin [get_full_name [get_property $clock sources]]
    set group [string map [list PIN $pin] {(related_pin : "PIN";\s*timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\(")[0-9.]+("\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\(")[0-9.]+}]
    if {![regsub $group $model "\\1$period\\2$period" model]} {
        error "views: no minimum_period group on $pin in the model"
    }
}
set file [open $out/iqr_node_$corner.lib w]
puts -nonewline $file $model
close $file

# The abstract and the constraints do not depend on the corner.
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $out/iqr_node.lef
    write_sdc $out/iqr_node.sdc
}
