# Stage reports

# Wires are estimated from the placement unless the caller names the
# global routes or has read extracted parasitics (extracted).
proc report_stage {name {wires placement}} {
    set file $::out/${name}_report.txt
    if {$wires ne "extracted"} { estimate_parasitics -$wires }
    report_design_area > $file
    report_wns -digits 1 >> $file
    report_tns -digits 1 >> $file
    report_worst_slack -min -digits 1 >> $file
    report_checks -path_delay max -group_path_count 5 -format end -digits 1 >> $file
    report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $file
    report_checks -path_delay min -digits 1 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $file
    puts [exec head -4 $file]
}
