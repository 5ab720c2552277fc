# Flat timing across the hierarchy: the top's and the engines' routed netlists and parasitics
# together, one corner and one mode a session. Also reports the clock arrival at the registers
# on each level's ports, and between the levels.
# Settings: FLAT_CORNER, FLAT_MODE, TOP_NETLIST, ENGINE_NETLIST, TOP_SPEF, ENGINE_SPEF,
# TOP_REGISTERS, ENGINE_REGISTERS (port register lists of the final stages), FLAT_OUT

foreach lef $::env(KIT_LEF) {
  read_lef $lef
}
foreach lib $::env(KIT_LIB) {
  read_liberty $lib
}
read_verilog $::env(ENGINE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier sdd_top

# The timer's settings of every layout stage. Without them this session timed a gate's inputs
# joined, which read 18.9 ps worse than sign-off on one path inside a partition.
if {[info exists ::env(ESTIMATE_HOOK)]} {
  source $::env(ESTIMATE_HOOK)
}

# The partitions are flattened into the top with their instance names as prefixes
set engines {u_engine0 u_engine1 u_engine2 u_engine3}
foreach engine $engines {
  if {![llength [get_cells -quiet $engine/*]]} {
    error "flat timing: no cells of $engine"
  }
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

# Clock arrival at the port registers that each level's final stage listed, as count,
# earliest, latest, mean and spread (ps)
proc arrivals {name pin_names} {
  set times {}
  foreach pin_name $pin_names {
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} {
      error "flat timing: no pin $pin_name"
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "flat timing: no clock arrival at $pin_name"
    }
    lappend times $arrival
  }
  if {![llength $times]} {
    error "flat timing: no registers in $name"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  return [format "%d registers, %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    [llength $times] $earliest $latest $mean [expr {$latest - $earliest}]]
}
proc read_registers {path prefix} {
  set groups [dict create]
  set channel [open $path]
  foreach line [split [string trim [read $channel]] "\n"] {
    lassign $line kind pin
    dict lappend groups $kind $prefix$pin
  }
  close $channel
  return $groups
}

dict for {kind pins} [read_registers $::env(TOP_REGISTERS) ""] {
  puts $summary "clock $tag top $kind registers: [arrivals "top $kind" $pins]"
}
foreach engine $engines {
  dict for {kind pins} [read_registers $::env(ENGINE_REGISTERS) $engine/] {
    puts $summary "clock $tag $engine $kind registers: [arrivals "$engine $kind" $pins]"
  }
}
close $summary

set channel [open $out.summary.txt]
puts [read $channel]
close $channel
