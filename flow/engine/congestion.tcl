# Congestion of the placed engine, from a global route that is thrown away
source $::env(FLOW_DIR)/common/load.tcl

set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

set reports $::env(BUILD_DIR)/reports
file mkdir $reports
global_route -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $reports/3_place_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/3_place_groute_slack.txt
report_tns -digits 1 >> $reports/3_place_groute_slack.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} > $reports/3_place_groute_setup.txt
if {[info exists ::env(REPORT_HOOK)]} {
  source $::env(REPORT_HOOK)
}
puts "congestion: worst slack [format %.1f [worst_slack -max]] ps after global routing"
