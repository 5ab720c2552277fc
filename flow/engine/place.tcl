# Engine placement: global placement with timing, scan chains, repair, detailed placement
source $::env(FLOW_DIR)/common/load.tcl

set block [ord::get_db_block]

# Global placement
# A target a little above the cells' own density keeps the datapath slices compact.
global_placement -timing_driven -density 0.65

source $::env(FLOW_DIR)/engine/scan_stitch.tcl
global_connect

# Repair
# Ports get a buffer each, and scan_en, which is held by case analysis in both modes, gets a tree.
estimate_parasitics -placement
buffer_ports
repair_design_all_nets
repair_timing -setup
global_connect

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} > $reports/3_place_setup.txt
report_worst_slack -max -digits 1 > $reports/3_place_slack.txt
report_tns -digits 1 >> $reports/3_place_slack.txt
report_check_types -max_slew -max_capacitance -violators > $reports/3_place_electrical.txt
report_design_area > $reports/3_place_area.txt

# Cells by Vt; SLVT may make up at most 35% of the cells
set flavours [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour
  dict incr flavours $flavour
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
set slvt [expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]
puts "placement: $cells cells ([dict get $flavours R] RVT, [dict get $flavours L] LVT, $slvt SLVT = [format %.1f [expr {100.0 * $slvt / $cells}]]%)"
foreach report {3_place_slack.txt 3_place_area.txt} {
  set channel [open $reports/$report]
  foreach line [split [string trim [read $channel]] "\n"] {
    puts "placement: $line"
  }
  close $channel
}

save_stage [file rootname $::env(STAGE_OUT)].def
