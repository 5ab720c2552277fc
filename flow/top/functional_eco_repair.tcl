# Timing repair of the functional ECO on extracted wires, as the release's routed repair, with
# every released cell left untouched; then fill
source $::env(FLOW_DIR)/common/load.tcl

set block [ord::get_db_block]
# The released cells, and the nets off the paths into the new gates, keep the marks that the
# placement's repair gave them (functional_eco.tcl); the cells that the ECO added, its gates
# and that repair's buffers, may change here too. Released cells stay where they are.
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
if {![llength $held]} {
  error "functional eco repair: the database holds no released cell marked untouched"
}

time_as_signoff eco_repair
puts "functional eco repair: before, setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
set rules $::env(KIT)/rcx_patterns.rules
if {[info exists ::env(ECO_REPAIR_CONFIG_HOOK)]} {
  source $::env(ECO_REPAIR_CONFIG_HOOK)
}
source $::env(ROUTED_REPAIR_HOOK)

set released_nets 0
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    incr released_nets
  }
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
puts "functional eco repair: [llength $held] released cells and $released_nets nets held as released"
foreach inst $held {
  $inst setPlacementStatus PLACED
}
filler_placement {DECAP* FILLER*}
global_connect
check_placement -verbose

time_as_signoff eco_repair
puts "functional eco repair: after, setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
file delete {*}[glob -nocomplain $::env(BUILD_DIR)/eco_repair.*]
save_stage
