# Kit views, the design and its constraints at the start of a stage

foreach lef $::env(KIT_LEF) {
  read_lef $lef
}
# From the clock tree on, the slow and fast corners are repaired together.
if {[info exists ::env(KIT_LIB_FAST)]} {
  define_corners ss ff
  foreach lib $::env(KIT_LIB) {
    read_liberty -corner ss $lib
  }
  foreach lib $::env(KIT_LIB_FAST) {
    read_liberty -corner ff $lib
  }
} else {
  foreach lib $::env(KIT_LIB) {
    read_liberty $lib
  }
}

if {[info exists ::env(STAGE_IN)] && [string match *.odb $::env(STAGE_IN)]} {
  read_db $::env(STAGE_IN)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_TOP)
}

# Views for the level above are timed without the port driver
if {[info exists ::env(ABSTRACT_CORNER)]} {
  set ::abstract_view 1
}
# Behind a clock tree, port budgets count from the registers' mean clock arrival
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}
source $::env(KIT)/setRC.tcl
if {[info exists ::env(ESTIMATE_HOOK)]} {
  source $::env(ESTIMATE_HOOK)
}
set_dont_use $::env(DONT_USE)

# Options of repair_design that the router adds to OpenROAD's, such as buffering the nets of
# ports under case analysis (scan_en)
if {![info exists ::env(REPAIR_DESIGN_ARGS)]} {
  set ::env(REPAIR_DESIGN_ARGS) ""
}

# Design repair on every net. Sign-off judges slew on the nets that a mode holds by case
# analysis too (scan_en, test_mode), and the timer leaves a constant net out of repair, so
# the case analysis is lifted for the repair and the constraints are read again after it.
# The margin covers the difference between the flow's parasitics and sign-off's.
proc repair_design_all_nets {} {
  set held [get_ports -quiet {scan_en test_mode}]
  foreach port $held {
    unset_case_analysis $port
  }
  repair_design -slew_margin 10 {*}$::env(REPAIR_DESIGN_ARGS)
  read_sdc $::env(FLOW_SDC)
  if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
  }
}

# Saves the stage's database, and a DEF where a later tool needs one
proc save_stage {{def ""}} {
  write_db $::env(STAGE_OUT)
  if {$def ne ""} {
    write_def $def
  }
}

# Reads the constraints again once parasitics are known, so that the port budgets take the
# tree's arrival with its wires
proc reload_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}

# Slack, electrical misses and area of a stage, to reports/STAGE_*.txt and the log
proc report_stage {stage} {
  set reports $::env(BUILD_DIR)/reports
  file mkdir $reports
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} > $reports/${stage}_setup.txt
  report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} > $reports/${stage}_hold.txt
  set channel [open $reports/${stage}_slack.txt w]
  puts $channel "setup [format %.1f [worst_slack -max]] ps, TNS [format %.1f [total_negative_slack -max]] ps"
  puts $channel "hold [format %.1f [worst_slack -min]] ps, TNS [format %.1f [total_negative_slack -min]] ps"
  puts $channel "worst slack max [format %.1f [worst_slack -max]]"
  puts $channel "worst slack min [format %.1f [worst_slack -min]]"
  close $channel
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
  report_design_area > $reports/${stage}_area.txt
  foreach report [list ${stage}_slack.txt ${stage}_area.txt] {
    set channel [open $reports/$report]
    foreach line [split [string trim [read $channel]] "\n"] {
      puts "$stage: $line"
    }
    close $channel
  }
}
