# Clock tree of a level, built on the register sinks, with the SRAMs' clock pins hung on the
# register tree afterwards: the tree builder would otherwise give them a macro tree of their own,
# clocked well ahead of the flops that they talk to.
# Settings: CTS_MAX_SKEW and CTS_MAX_SLEW (ps), CTS_BUFFERS.

set block [ord::get_db_block]

proc clock_pin_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [string equal -nocase [[$iterm getMTerm] getName] clk]} {
      return $iterm
    }
  }
  return ""
}

proc is_block {inst} {
  return [[$inst getMaster] isBlock]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAM clock pins off their nets while the tree is built
set ::hung {}
foreach inst [$block getInsts] {
  if {![is_block $inst] || [string match sdd_engine* [[$inst getMaster] getName]]} continue
  set pin [clock_pin_of $inst]
  if {$pin eq "" || [$pin getNet] eq "NULL"} continue
  lappend ::hung [list $inst [[$pin getNet] getName]]
  $pin disconnect
}
puts "clock tree: [llength $::hung] SRAM clock pins taken off the tree"

set_wire_rc -clock -layer M5
set cts_args [list -buf_list $::env(CTS_BUFFERS) -max_slew $::env(CTS_MAX_SLEW) -max_skew $::env(CTS_MAX_SKEW)]
if {[info exists ::env(CTS_MAX_SINK_SLEW)]} {
  lappend cts_args -max_sink_slew $::env(CTS_MAX_SINK_SLEW)
}
clock_tree_synthesis {*}$cts_args

# Leaf nets of the tree below a net: nets that reach register clock pins through clock buffers
# and inverters only (clock gates start trees of their own and are not crossed, nor are the
# SRAMs' own branches).
proc leaf_nets {net} {
  set leaves {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo current]
    set sinks 0
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match *_clock_branch* [$inst getName]]} continue
      if {[regexp {^(BUF|INV|CKINV|CLKBUF)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
            lappend todo [$out getNet]
          }
        }
      } else {
        incr sinks
      }
    }
    if {$sinks > 0} {
      lappend leaves $current
    }
  }
  return $leaves
}

# Every net of the tree below a net, through clock buffers and inverters
proc tree_nets {net} {
  set nets {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo current]
    lappend nets $current
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[string match *_clock_branch* [$inst getName]]} continue
      if {![regexp {^(BUF|INV|CKINV|CLKBUF)} [[$inst getMaster] getName]]} continue
      foreach out [$inst getITerms] {
        if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
          lappend todo [$out getNet]
        }
      }
    }
  }
  return $nets
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc input_net_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Each SRAM gets a branch of its own: a buffer beside the tree's buffer that feeds it,
# repeaters every SRAM_BRANCH_REACH um on the way, and a buffer beside the SRAM's clock pin, so
# that the wire carries no other load. Of the levels above the nearest leaf and the tree's nets
# nearest the SRAM, the feed is the one that clocks the SRAM closest to SRAM_CLOCK_LEAD ahead of
# the registers' mean arrival at the slow corner, with every slew on the branch within
# SRAM_CLOCK_MAX_SLEW. The SRAM needs 50 ps of hold on every input, and its writes come straight
# from registers with most of the cycle to spare.
set pin_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set branch_master [[ord::get_db] findMaster $::env(SRAM_BRANCH_BUFFER)]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(SRAM_BRANCH_REACH) * $dbu}]

# Branch from a feed net to the pin buffer's input, with extra repeaters beyond one every
# SRAM_BRANCH_REACH um; returns its buffers
proc build_branch {name feed pin_buffer {extra 0}} {
  global block branch_master reach
  lassign [[driver_of $feed] getLocation] from_x from_y
  lassign [[$pin_buffer getBBox] xMin] to_x
  set to_y [[$pin_buffer getBBox] yMin]
  set distance [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set stages [expr {max(1, int(ceil(double($distance) / $reach))) + $extra}]
  set buffers {}
  set input $feed
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $branch_master ${name}_clock_branch$stage]
    set fraction [expr {double($stage) / $stages}]
    $buffer setLocation [expr {round($from_x + $fraction * ($to_x - $from_x))}] \
      [expr {round($from_y + $fraction * ($to_y - $from_y))}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_clock_feed$stage]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    lappend buffers $buffer
    set input $output
  }
  [$pin_buffer findITerm A] connect $input
  return $buffers
}

proc remove_branch {buffers pin_buffer} {
  [$pin_buffer findITerm A] disconnect
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target [expr {[mean_clock_arrival clk ss] - $::env(SRAM_CLOCK_LEAD)}]
set slew_limit $::env(SRAM_CLOCK_MAX_SLEW)
foreach entry $::hung {
  lassign $entry inst name
  set root [$block findNet $name]
  set pin [clock_pin_of $inst]
  set sram_pin [get_pins [$inst getName]/[[$pin getMTerm] getName]]
  lassign [$pin getAvgXY] found pin_x pin_y

  set best ""
  set best_distance 0
  foreach leaf [leaf_nets $root] {
    set driver [driver_of $leaf]
    if {$driver eq ""} continue
    lassign [centre $driver] dx dy
    set distance [expr {abs($dx - $pin_x) + abs($dy - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock tree: no leaf of $name for [$inst getName]"
  }

  # Pin buffer outside the macro, on the side of its pin wall
  set pin_buffer [odb::dbInst_create $block $pin_master [$inst getName]_clock_buffer]
  set box [$inst getBBox]
  if {$pin_x - [$box xMin] > [$box xMax] - $pin_x} {
    $pin_buffer setLocation [expr {[$box xMax] + $dbu}] $pin_y
  } else {
    $pin_buffer setLocation [expr {[$box xMin] - 3 * $dbu}] $pin_y
  }
  $pin_buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block [$inst getName]_clock]
  $net setSigType CLOCK
  [$pin_buffer findITerm Y] connect $net
  $pin connect $net

  # Candidates: the levels above the nearest leaf, and the tree's nets whose drivers stand
  # nearest the SRAM
  set feeds {}
  set level $best
  for {set step 0} {$step < 12 && $level ne ""} {incr step} {
    set feed [input_net_of $level]
    if {$feed eq "" || [driver_of $feed] eq ""} break
    lappend feeds $feed
    set level [driver_of $feed]
    if {![regexp {^(BUF|INV|CKINV|CLKBUF)} [[$level getMaster] getName]]} break
  }
  set nearby {}
  foreach candidate [tree_nets $root] {
    set driver [driver_of $candidate]
    if {$driver eq ""} continue
    lassign [centre $driver] dx dy
    lappend nearby [list [expr {abs($dx - $pin_x) + abs($dy - $pin_y)}] $candidate]
  }
  foreach pair [lrange [lsort -integer -index 0 $nearby] 0 7] {
    if {[lsearch -exact $feeds [lindex $pair 1]] < 0} {
      lappend feeds [lindex $pair 1]
    }
  }

  # Each feed is tried with the repeaters that its distance needs and with one or two more,
  # which an early feed far up the tree may need to keep the branch's slew legal.
  set choices {}
  foreach feed $feeds {
    foreach extra {0 1 2} {
      set buffers [build_branch [$inst getName] $feed $pin_buffer $extra]
      estimate_parasitics -placement
      set arrival [get_property $sram_pin arrival_max_rise]
      set slew [get_property $sram_pin slew_max]
      foreach buffer [concat $buffers [list $pin_buffer]] {
        set slew [expr {max($slew, [get_property [get_pins [$buffer getName]/A] slew_max])}]
      }
      set legal [expr {$slew <= $slew_limit}]
      puts [format "clock tree:   %s: %.1f ps, slew %.1f ps, %d buffers" [$feed getName] $arrival $slew [llength $buffers]]
      lappend choices [list [expr {(1 - $legal) * 1e6 + abs($arrival - $target) + $extra}] $feed $arrival $slew $extra]
      remove_branch $buffers $pin_buffer
    }
  }
  if {![llength $choices]} {
    error "clock tree: no feed for [$inst getName]"
  }
  lassign [lindex [lsort -real -index 0 $choices] 0] rank feed arrival slew extra
  build_branch [$inst getName] $feed $pin_buffer $extra
  puts "clock tree: [$inst getName] from [$feed getName], [format %.1f $arrival] ps against [format %.1f $target] ps, slew [format %.1f $slew] ps"
  if {$slew > $slew_limit} {
    puts "clock tree: [$inst getName] branch slew [format %.1f $slew] ps over $slew_limit ps"
  }
}
estimate_parasitics -placement

# Port registers' leaves moved up the tree where they came out late (flow/common/port_clocks.tcl)
if {[info exists ::env(PORT_CLOCK_BALANCE)]} {
  source $::env(FLOW_DIR)/common/port_clocks.tcl
}
