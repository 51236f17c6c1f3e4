# Synthesis of one level with gatesyn; make passes the settings in the environment.

set out $::env(OUT)
set_thread_count $::env(THREADS)

# libraries
foreach lef $::env(LEF_FILES) { read_lef $lef }
foreach lib $::env(LIB_FILES) { read_liberty $lib }
set_dont_use $::env(DONT_USE)

# Registers stay one for one with the RTL, so that signoff's rtl check and the
# equivalence proof can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
foreach box $::env(BLACKBOXES) { read_rtl -blackbox $box }
foreach dir $::env(RTL_INCLUDES) { read_rtl -include $dir }
read_rtl -top $::env(DESIGN) {*}$::env(RTL_FILES)
link_design

read_sdc -read_dir $::env(SDC_DIR) $::env(SDC)

# Clock gates that the RTL instantiates stay. More are inferred on wide
# enables of registers that no such gate drives, so that no gate feeds
# another. Their test enable is tied low here and joined to scan_en by the
# scan step of the layout.
set_clock_gating -cells $::env(CLOCK_GATE) -min_bits $::env(CLOCK_GATE_MIN_BITS) -not_behind_gates

# Figures of the layout estimate that differ from the defaults, per level
if {$::env(ESTIMATE_FIGURES) ne ""} {
    set_layout_estimate -figures $::env(ESTIMATE_FIGURES)
}

synthesize -effort $::env(EFFORT) -stages $out/stages
write_hints $out/hints

report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_checks -path_count 5 > $out/synth_timing.txt
report_estimate > $out/synth_estimate.txt
write_netlist -flat $out/synth.v
