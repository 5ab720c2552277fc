# Port registers' clocks brought to the registers' mean arrival on clk, after the tree is built.
# Sourced by clock_tree.tcl, with its procedures, when PORT_CLOCK_BALANCE (ps) is set.
#
# Port budgets count from the mean clock arrival of the level's registers, and sign-off holds
# the registers on port paths within 37 ps of it at every corner. The tree builder balances
# them against the partitions' insertion delay too, and at the top the sample registers in the
# west column came out 56 ps after the mean at SS, which also cost their inputs hold buffers
# that the setup check then missed by. Each leaf net that clocks port registers later than the
# mean by more than PORT_CLOCK_BALANCE is fed instead from up to three levels higher, from
# whichever brings its registers closest to the mean. A port register earlier than the mean
# by more than PORT_CLOCK_EARLY gets a clock buffer of its own.

proc port_register_clock_pins {} {
  set kept {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {![string match scan* $name] && $name ni {clk reg_clk test_mode rst_n reg_rst_n}} {
      lappend kept $port
    }
  }
  set found {}
  set inputs [get_ports -quiet $kept -filter "direction == input"]
  set outputs [get_ports -quiet $kept -filter "direction == output"]
  set cells {}
  if {[llength $inputs]} {
    lappend cells {*}[get_cells -quiet -of_objects [get_fanout -from $inputs -endpoints_only -flat]]
  }
  if {[llength $outputs]} {
    lappend cells {*}[get_cells -quiet -of_objects [get_fanin -to $outputs -startpoints_only -flat]]
  }
  foreach cell $cells {
    foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] {
      set names {}
      foreach clock [get_property $clock_pin clocks] {
        lappend names [get_name $clock]
      }
      if {"clk" in $names} {
        dict set found [get_full_name $clock_pin] 1
      }
    }
  }
  return [dict keys $found]
}

proc late_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc mean_register_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set names {}
    foreach found [get_property $pin clocks] {
      lappend names [get_name $found]
    }
    if {$clock ni $names} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$sum / $count}]
}

estimate_parasitics -placement
set mean [mean_register_arrival clk]
set limit $::env(PORT_CLOCK_BALANCE)
set early $::env(PORT_CLOCK_EARLY)

# Leaf nets of the port registers, with one register each to read the arrival at
set leaves [dict create]
foreach pin_name [port_register_clock_pins] {
  set plain [string map {\\ {}} $pin_name]
  set inst [$block findInst [string range $plain 0 [expr {[string last / $plain] - 1}]]]
  if {$inst eq "NULL"} continue
  set iterm [$inst findITerm [string range $plain [expr {[string last / $plain] + 1}] end]]
  if {$iterm eq "NULL"} continue
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  if {![dict exists $leaves [$net getName]]} {
    dict set leaves [$net getName] $pin_name
  }
}

# Leaves are moved in passes, since each move loads the net that it joins: after each pass
# the drivers of the nets that took leaves get the largest clock buffer of the tree.
set strongest [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) end]]
set moved 0
for {set pass 0} {$pass < 3} {incr pass} {
  set fed {}
  dict for {net_name pin_name} $leaves {
    set arrival [late_arrival $pin_name]
    if {$arrival - $mean <= $limit} continue
    set leaf [$block findNet $net_name]
    set driver [driver_of $leaf]
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|CLKBUF)} [[$driver getMaster] getName]]} continue
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        set input $iterm
      }
    }
    if {$input eq ""} continue
    set original [$input getNet]
    set choices [list [list [expr {abs($arrival - $mean)}] $original $arrival]]
    set level [driver_of $original]
    for {set step 0} {$step < 3 && $level ne ""} {incr step} {
      if {![regexp {^(BUF|INV|CKINV|CLKBUF)} [[$level getMaster] getName]]} break
      set feed [input_net_of $level]
      if {$feed eq ""} break
      $input disconnect
      $input connect $feed
      estimate_parasitics -placement
      set trial [late_arrival $pin_name]
      lappend choices [list [expr {abs($trial - $mean)}] $feed $trial]
      set level [driver_of $feed]
    }
    lassign [lindex [lsort -real -index 0 $choices] 0] gap feed best
    $input disconnect
    $input connect $feed
    if {$feed ne $original} {
      incr moved
      lappend fed $feed
      puts "port clocks: pass $pass, $net_name from [$feed getName], [format %.1f $arrival] to [format %.1f $best] ps against a mean of [format %.1f $mean] ps"
    }
  }
  if {![llength $fed]} break
  foreach feed [lsort -unique $fed] {
    set driver [driver_of $feed]
    if {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]] && [$driver getMaster] ne $strongest} {
      $driver swapMaster $strongest
    }
  }
  estimate_parasitics -placement
}
# A port register on a leaf of other registers that is early by more than PORT_CLOCK_EARLY
# gets a clock buffer of its own, fed from its leaf: one buffer's delay later.
set delay_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set dbu [$block getDbUnitsPerMicron]
set delayed 0
estimate_parasitics -placement
foreach pin_name [port_register_clock_pins] {
  set arrival [late_arrival $pin_name]
  if {$mean - $arrival <= $early} continue
  set plain [string map {\\ {}} $pin_name]
  set inst [$block findInst [string range $plain 0 [expr {[string last / $plain] - 1}]]]
  set iterm [$inst findITerm [string range $plain [expr {[string last / $plain] + 1}] end]]
  set leaf [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set buffer [odb::dbInst_create $block $delay_master [$inst getName]_clock_delay]
  $buffer setLocation [expr {$x - 2 * $dbu}] $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block [$inst getName]_clock_delayed]
  $net setSigType CLOCK
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $leaf
  estimate_parasitics -placement
  incr delayed
  puts "port clocks: $pin_name given its own buffer, [format %.1f $arrival] to [format %.1f [late_arrival $pin_name]] ps against a mean of [format %.1f $mean] ps"
}

estimate_parasitics -placement
puts "port clocks: [dict size $leaves] leaf nets of port registers, $moved fed from higher up, $delayed registers delayed; mean [format %.1f $mean] ps, now [format %.1f [mean_register_arrival clk]] ps"
