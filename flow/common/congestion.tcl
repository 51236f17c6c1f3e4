# Congestion estimate of a placed stage by global routing

source flow/common/setup.tcl

open_stage $::env(STAGE)
global_route -allow_congestion -verbose -congestion_report_file $out/$::env(STAGE)_congestion.rpt
