# sdd_top detailed placement and placement reports
source $::env(FLOW_DIR)/common/load.tcl

set_routing_layers -signal M2-M7 -clock M2-M7
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage [file rootname $::env(STAGE_OUT)].def

# Timing at the slow corner with ideal clocks
estimate_parasitics -placement
set reports [file rootname $::env(STAGE_OUT)]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports.setup.txt
report_tns -digits 1 > $reports.summary.txt
report_wns -digits 1 >> $reports.summary.txt
report_worst_slack -max -digits 1 >> $reports.summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports.summary.txt
report_design_area >> $reports.summary.txt

# Congestion from a trial global route, which is not kept
global_route -congestion_report_file $reports.congestion.rpt -allow_congestion -verbose
report_wire_length -net * -global_route -summary >> $reports.summary.txt
