# Hold in scan shift on a routed level, against the shift constraints, where the scan enable is
# timed. Every placed cell is held; only the new buffers are placed, and only the nets that they
# split are routed again.
#
# Port buffers (PORT_BUFFER_PORTS, optional): each listed input port's net must meet buffers
# alone. The placement's buffer_ports leaves a port under case analysis unbuffered, and the
# repair's tree on such a net can leave a load on the port's own net; every load of the port's
# net that is not a buffer gets one buffer of its own, placed at the port.
#
# Hold: a scan-enable pin that misses hold by less than SHIFT_HOLD_MARGIN ps gets buffers in
# front of it, one round at a time. With SHIFT_HOLD_STEP (ps) a round puts in as many buffers
# as the miss holds steps (a port buffer in front of the same pin counts as one); without it,
# one. A general hold repair here put 167 buffers in at the top for the one pin that missed.
source $::env(FLOW_DIR)/common/load.tcl

set block [ord::get_db_block]
set margin $::env(SHIFT_HOLD_MARGIN)
set buffer $::env(SHIFT_HOLD_BUFFER)
set step [expr {[info exists ::env(SHIFT_HOLD_STEP)] ? $::env(SHIFT_HOLD_STEP) : ""}]
set rounds [expr {[info exists ::env(SHIFT_HOLD_ROUNDS)] ? $::env(SHIFT_HOLD_ROUNDS) : 4}]
set buffered_ports [expr {[info exists ::env(PORT_BUFFER_PORTS)] ? $::env(PORT_BUFFER_PORTS) : ""}]

# The input pins on a port's net whose cells are not buffers
proc unbuffered_loads {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "shift hold repair: no port $port, or no net on it"
  }
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets [[$bterm getNet] getName]] -filter "direction == input"] {
    if {![string match BUF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend loads $pin
    }
  }
  return $loads
}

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

set inserted 0
set port_buffers 0
for {set round 1} {$round <= $rounds} {incr round} {
  # Port buffers come in the first round, with the hold buffers of the misses read before them
  set port_loads {}
  if {$round == 1} {
    foreach port $buffered_ports {
      set loads [unbuffered_loads $port]
      if {[llength $loads]} {
        dict set port_loads $port $loads
      }
    }
  }
  set misses {}
  foreach path [find_timing_paths -from [get_ports scan_en] -path_delay min -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path endpoint]
    dict set misses [get_full_name $pin] [list $pin [get_property $path slack]]
  }
  if {![dict size $port_loads] && ![dict size $misses]} break

  global_route -start_incremental
  set touched {}
  set credited {}
  dict for {port loads} $port_loads {
    lappend touched [get_full_name [get_nets -of_objects [lindex $loads 0]]]
    set box [[[ord::get_db_block] findBTerm $port] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {(([$box xMin] + [$box xMax]) / 2.0) / $dbu}] [expr {(([$box yMin] + [$box yMax]) / 2.0) / $dbu}]]
    foreach pin $loads {
      puts "shift hold repair: port $port meets [get_full_name $pin] with no buffer"
      dict set credited [get_full_name $pin] 1
    }
    insert_buffer -buffer_cell $buffer -load_pins $loads -location $location
    incr port_buffers
  }
  dict for {name miss} $misses {
    lassign $miss pin slack
    set count 1
    if {$step ne ""} {
      set count [expr {max(1, int(ceil(($margin - $slack) / $step)))}]
    }
    if {[dict exists $credited $name]} {
      incr count -1
    }
    puts "shift hold repair: round $round, $name at [format %.1f $slack] ps, $count buffers"
    for {set i 0} {$i < $count} {incr i} {
      lappend touched [get_full_name [get_nets -of_objects $pin]]
      insert_buffer -buffer_cell $buffer -load_pins $pin
      incr inserted
    }
  }
  detailed_placement
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -verbose 1
  time_as_signoff shift_hold
}
puts "shift hold repair: $port_buffers port buffers, $inserted hold buffers"

foreach port $buffered_ports {
  set loads [unbuffered_loads $port]
  if {[llength $loads]} {
    error "shift hold repair: port $port still meets [llength $loads] loads with no buffer"
  }
}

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
