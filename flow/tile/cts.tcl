# Tile clock tree, then setup and hold repair on the built tree

source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/common/spares.tcl

open_stage_corners placed

# The tree is built of SLVT buffers. Its latency is a quarter shorter than
# with the default ones, and every port path pays the 5% derates on it.
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) {*}$::env(CTS_ARGS) -sink_clustering_size $::env(CTS_CLUSTER_SIZE)

# The builder gives the copies' test enables buffers sized like clock
# drivers. The scan enable is constant in every mode and only switches
# between shift and capture under the slow shift clock, so these buffers are
# set to the smallest cell, and the repair of the scan enable below sizes up
# what its slew and capacitance limits need.
set block [ord::get_db_block]
set smallest [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach inst [$block getInsts] {
    if {![string match clkgate_enable* [$inst getName]]} continue
    set loads [lmap term [[[$inst findITerm Y] getNet] getITerms] { [$term getMTerm] getName }]
    if {[lsort -unique [lsearch -all -inline -not $loads Y]] eq "SE"} { $inst swapMaster $smallest }
}

# The tree ends at the clock gates, which drive their flops directly, so
# every gate is set to the fastest flavour and at least the drive of
# CLOCK_GATE_MIN_DRIVE. That takes the gates' lead over their flops and their
# setup time off the stall budget, which counts from the flops.
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^ICGx(\d+)_ASAP7_75t_} [[$inst getMaster] getName] -> drive]} continue
    set drive [expr {max($drive, $::env(CLOCK_GATE_MIN_DRIVE))}]
    $inst swapMaster [$db findMaster ICGx${drive}_ASAP7_75t_SL]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
fix_spare_flops

# insertion delay and skew of the bare tree
set file $out/cts_clock.txt
file delete $file
foreach corner {ss ff} {
    report_clock_latency -corner $corner -digits 1 >> $file
    report_clock_skew -corner $corner -digits 1 >> $file
}

# Port budgets count from the mean arrival at the registers, so the
# constraints are read again now that the tree gives that arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

repair_design_with_scan_enable $::env(SCAN_ENABLE)
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
repair_hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(CTS_SETUP_MARGIN)
detailed_placement
optimize_mirroring
check_placement

check_supply_pins
report_stage cts
save_stage cts
