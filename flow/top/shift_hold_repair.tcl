# Hold in scan shift, where the scan enable is timed. A scan-enable pin that misses hold gets a
# buffer in front of it, one round at a time, with every placed cell held. A general hold repair
# here put 167 buffers in for the one pin that missed.
source $::env(FLOW_DIR)/common/load.tcl

set block [ord::get_db_block]
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(LAYER_ADJUSTMENT)

time_as_signoff shift_hold
puts "shift hold repair: before, setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

# Rounds
set inserted 0
for {set round 1} {$round <= 4} {incr round} {
  set pins {}
  foreach path [find_timing_paths -from [get_ports scan_en] -path_delay min -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max $::env(SHIFT_HOLD_MARGIN)] {
    lappend pins [get_property $path endpoint]
  }
  if {![llength $pins]} break

  global_route -start_incremental
  set touched {}
  foreach pin $pins {
    puts "shift hold repair: round $round, [get_full_name $pin] at [format %.1f [get_property $pin slack_min]] ps"
    lappend touched [get_full_name [get_nets -of_objects $pin]]
    insert_buffer -buffer_cell $::env(SHIFT_HOLD_BUFFER) -load_pins $pin
    incr inserted
  }
  detailed_placement
  foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -verbose 1
  time_as_signoff shift_hold
}
puts "shift hold repair: $inserted buffers"

foreach inst $held {
  $inst setPlacementStatus PLACED
}
filler_placement {DECAP* FILLER*}
global_connect
check_placement -verbose

time_as_signoff shift_hold
puts "shift hold repair: after, setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
file delete {*}[glob -nocomplain $::env(BUILD_DIR)/shift_hold.*]
save_stage
