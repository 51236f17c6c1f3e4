# Timing gap of a routed level on sign-off's extraction, by the rows of the placed gap

source flow/common/setup.tcl
source flow/common/gap.tcl

set ::clock_tree_built 1
open_stage final
set_propagated_clock [all_clocks]
read_spef $::env(GAP_SPEF)
report_gap $::env(GAP_REPORT)
