# Stage reports

proc report_stage {name} {
    set file $::out/${name}_report.txt
    estimate_parasitics -placement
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
