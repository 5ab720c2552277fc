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
# and inverters only (clock gates start trees of their own and are not crossed).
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

# Each SRAM gets a clock buffer of its own beside its clock pin, fed from the tree a few levels
# above the nearest leaf. The level is the one that clocks the SRAM closest to SRAM_CLOCK_LEAD
# ahead of the registers' mean arrival at the slow corner: the SRAM needs 50 ps of hold on every
# input, and its writes come straight from registers with most of the cycle to spare.
set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target [expr {[mean_clock_arrival clk ss] - $::env(SRAM_CLOCK_LEAD)}]
foreach entry $::hung {
  lassign $entry inst name
  set root [$block findNet $name]
  lassign [centre $inst] x y
  set pin [clock_pin_of $inst]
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

  set buffer [odb::dbInst_create $block $buffer_master [$inst getName]_clock_buffer]
  $buffer setLocation [expr {$pin_x - 3 * $dbu}] $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block [$inst getName]_clock]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net

  # Walk up from the leaf and keep the level nearest the target
  set choices {}
  set level $best
  for {set step 0} {$step < 5 && $level ne ""} {incr step} {
    set feed [input_net_of $level]
    if {$feed eq ""} break
    [$buffer findITerm A] connect $feed
    estimate_parasitics -placement
    set arrival [get_property [get_pins [$inst getName]/[[$pin getMTerm] getName]] arrival_max_rise]
    lappend choices [list [expr {abs($arrival - $target)}] $feed $arrival]
    [$buffer findITerm A] disconnect
    set level [driver_of $feed]
    if {$level eq "" || ![regexp {^(BUF|INV|CKINV|CLKBUF)} [[$level getMaster] getName]]} break
  }
  lassign [lindex [lsort -real -index 0 $choices] 0] gap feed arrival
  [$buffer findITerm A] connect $feed
  puts "clock tree: [$inst getName] from [$feed getName], [format %.1f $arrival] ps against [format %.1f $target] ps"
}
estimate_parasitics -placement

# Port registers' leaves moved up the tree where they came out late (flow/common/port_clocks.tcl)
if {[info exists ::env(PORT_CLOCK_BALANCE)]} {
  source $::env(FLOW_DIR)/common/port_clocks.tcl
}
