# Timing repair of the functional ECO on extracted wires, as the release's routed repair, with
# every released cell left untouched; then fill
source $::env(FLOW_DIR)/common/load.tcl

set block [ord::get_db_block]
set untouched {}
set held {}
foreach inst [$block getInsts] {
  if {[string match $::env(ECO_PREFIX)* [$inst getName]]} continue
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend untouched $inst
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

time_as_signoff eco_repair
puts "functional eco repair: before, setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
set rules $::env(KIT)/rcx_patterns.rules
if {[info exists ::env(ECO_REPAIR_CONFIG_HOOK)]} {
  source $::env(ECO_REPAIR_CONFIG_HOOK)
}
source $::env(ROUTED_REPAIR_HOOK)

foreach inst $untouched {
  $inst setDoNotTouch 0
}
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
