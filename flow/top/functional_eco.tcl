# Functional ECO on the routed top: the edits of scripts/eco_cones.py, placed in free sites with
# every routed cell held, and only the touched nets routed again
source $::env(FLOW_DIR)/common/load.tcl

set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# Routed cells stay where they are
set held [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isFiller]} {
    dict set held [$inst getName] 1
    $inst setPlacementStatus LOCKED
  }
}
puts "functional eco: [dict size $held] routed cells held"

remove_fillers
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(LAYER_ADJUSTMENT)
global_route -start_incremental

source $::env(ECO_EDITS)

# Nets of the removed gates that nothing connects any more
set emptied 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "functional eco: $emptied emptied nets removed"

detailed_placement

# The new gates were sized for synthesis's estimate. Only they, and buffers on the nets of the
# paths into them, may change in the repairs: every routed cell is left untouched, and so is
# every net off those paths, so that no repair buffers a path that the change leaves alone. A
# path into a new gate runs back through released gates to registers, macros and ports.
set untouched 0
foreach inst [$block getInsts] {
  if {![string match $::env(ECO_PREFIX)* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr untouched
  }
}
set on_path [dict create]
set walked [dict create]
set todo {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} {
    lappend todo $inst
    dict set walked [$inst getName] 1
  }
}
while {[llength $todo]} {
  set inst [lindex $todo end]
  set todo [lrange $todo 0 end-1]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set on_path [$net getName] 1
    if {![$iterm isInputSignal]} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set source [$driver getInst]
      set master [$source getMaster]
      if {[$master isSequential] || [$master isBlock] || [dict exists $walked [$source getName]]} continue
      dict set walked [$source getName] 1
      lappend todo $source
    }
  }
}
set released_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $on_path [$net getName]]} continue
  $net setDoNotTouch 1
  incr released_nets
}
puts "functional eco: [dict size $on_path] nets on the paths into the new gates, $released_nets nets held as released"
estimate_parasitics -placement
repair_design_all_nets
estimate_parasitics -placement
if {[info exists ::env(ECO_REPAIR_HOOK)]} {
  source $::env(ECO_REPAIR_HOOK)
} else {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
}
puts "functional eco: placement estimate, setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
detailed_placement

foreach name [dict keys $held] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

set rerouted 0
foreach name [lsort -unique $eco_touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "functional eco: $rerouted nets to route again"
global_route -end_incremental
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
# The released cells and nets keep their mark in the database: the repair on extracted wires
# (functional_eco_repair.tcl) holds the same ones, and clears the marks
save_stage
