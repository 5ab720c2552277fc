# Flat timing across the hierarchy: the top's and the engines' routed netlists and parasitics
# together, one corner and one mode a session. Also reports the clock arrival at the registers
# on each level's ports, and between the levels.
# Settings: FLAT_CORNER, FLAT_MODE, TOP_NETLIST, ENGINE_NETLIST, TOP_SPEF, ENGINE_SPEF, FLAT_OUT

foreach lef $::env(KIT_LEF) {
  read_lef $lef
}
foreach lib $::env(KIT_LIB) {
  read_liberty $lib
}
read_verilog $::env(ENGINE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design sdd_top

set engines {}
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] eq "sdd_engine"} {
    lappend engines [get_full_name $inst]
  }
}
if {[llength $engines] != 4} {
  error "flat timing: [llength $engines] engine instances, expected 4"
}

read_spef $::env(TOP_SPEF)
foreach engine $engines {
  read_spef -path $engine $::env(ENGINE_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set out $::env(FLAT_OUT)
set tag "$::env(FLAT_MODE) $::env(FLAT_CORNER)"
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} > $out.setup.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} > $out.hold.txt
report_check_types -max_slew -max_capacitance -violators > $out.electrical.txt

set summary [open $out.summary.txt w]
puts $summary "flat $tag worst slack max [format %.1f [worst_slack -max]]"
puts $summary "flat $tag worst slack min [format %.1f [worst_slack -min]]"
puts $summary "flat $tag tns max [format %.1f [total_negative_slack -max]]"
puts $summary "flat $tag tns min [format %.1f [total_negative_slack -min]]"

# Clock arrival at register clock pins, as count, earliest, latest and mean (ps)
proc clock_pins_of {data_pins} {
  set found {}
  foreach pin $data_pins {
    set cell [get_cells -of_objects $pin]
    foreach clock_pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
      dict set found [get_full_name $clock_pin] $clock_pin
    }
  }
  return [dict values $found]
}
proc arrivals {name pins} {
  set times {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} {
      lappend times $arrival
    }
  }
  if {![llength $times]} {
    error "flat timing: no clock arrival at the registers of $name"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  return [format "%d registers, %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    [llength $times] $earliest $latest $mean [expr {$latest - $earliest}]]
}

set top_in [all_fanout -from [get_ports {smp_valid smp_data*}] -endpoints_only -flat]
set top_out [all_fanin -to [get_ports {pay_valid pay_data*}] -startpoints_only -flat]
puts $summary "clock $tag top input registers: [arrivals {top inputs} [clock_pins_of $top_in]]"
puts $summary "clock $tag top output registers: [arrivals {top outputs} [clock_pins_of $top_out]]"

foreach engine $engines {
  set inputs [get_pins $engine/in_* -filter "direction == input"]
  set outputs [get_pins $engine/* -filter "direction == output"]
  set inside_in [all_fanout -from $inputs -endpoints_only -flat]
  set outside_in [all_fanin -to $inputs -startpoints_only -flat]
  set inside_out [all_fanin -to $outputs -startpoints_only -flat]
  set outside_out [all_fanout -from $outputs -endpoints_only -flat]
  puts $summary "clock $tag $engine input registers: [arrivals $engine [clock_pins_of $inside_in]]"
  puts $summary "clock $tag $engine output registers: [arrivals $engine [clock_pins_of $inside_out]]"
  puts $summary "clock $tag top registers driving $engine: [arrivals $engine [clock_pins_of $outside_in]]"
  puts $summary "clock $tag top registers taking $engine: [arrivals $engine [clock_pins_of $outside_out]]"
}
close $summary

set channel [open $out.summary.txt]
puts [read $channel]
close $channel
