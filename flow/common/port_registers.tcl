# Registers on the level's ports and, at the top, on the partitions' pins, by their clock pins
proc clock_pins_of {pins} {
  set found {}
  foreach pin $pins {
    foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock == 1"] {
      dict set found [get_full_name $clock_pin] 1
    }
  }
  return [lsort [dict keys $found]]
}
proc timed_ports {ports} {
  set kept {}
  foreach port $ports {
    set name [get_full_name $port]
    if {![string match scan* $name] && $name ni {clk reg_clk test_mode rst_n reg_rst_n}} {
      lappend kept $port
    }
  }
  return $kept
}
set channel [open $::env(BUILD_DIR)/reports/port_registers.txt w]
foreach pin [clock_pins_of [get_fanout -from [timed_ports [all_inputs]] -endpoints_only -flat]] {
  puts $channel "input $pin"
}
foreach pin [clock_pins_of [get_fanin -to [timed_ports [all_outputs]] -startpoints_only -flat]] {
  puts $channel "output $pin"
}
foreach inst [get_cells -quiet -filter "ref_name == sdd_engine" *] {
  set name [get_full_name $inst]
  set inputs [get_pins $name/* -filter "direction == input"]
  set outputs [get_pins $name/* -filter "direction == output"]
  foreach pin [clock_pins_of [get_fanin -to $inputs -startpoints_only -flat]] {
    puts $channel "drives_$name $pin"
  }
  foreach pin [clock_pins_of [get_fanout -from $outputs -endpoints_only -flat]] {
    puts $channel "takes_$name $pin"
  }
}
close $channel
