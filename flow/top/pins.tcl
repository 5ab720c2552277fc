# sdd_top pins
source $::env(FLOW_DIR)/common/load.tcl

# Channel between the west and east partitions
# Pins keep half a micron from the partitions' corners, where the router cannot reach them.
set block [ord::get_db_block]
set channel_left [expr {[ord::dbu_to_microns [[[$block findInst u_engine0] getBBox] xMax]] + 0.5}]
set channel_right [expr {[ord::dbu_to_microns [[[$block findInst u_engine2] getBBox] xMin]] - 0.5}]

# West and east pins keep clear of the macros on their edges in both revisions. The stepping's
# partitions are PARTITION_SHRINK um shorter, so its spine, reorder macros and north row stand
# that much lower and its north staging macros twice that, while its pins keep the base's
# places. East pins face the spine that both revisions share, west pins the column between
# the staging pairs.
set clearance 2.0
set shrink $::env(PARTITION_SHRINK)
set spine_bottom [expr {[ord::dbu_to_microns [[[$block findInst u_engine1] getBBox] yMax]] + $clearance}]
set spine_top [expr {[ord::dbu_to_microns [[[$block findInst u_engine0] getBBox] yMin]] - $shrink - $clearance}]
set die_middle [expr {[ord::dbu_to_microns [[$block getDieArea] yMax]] / 2}]
set column_bottom 0.0
set column_top 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  set box [$inst getBBox]
  set foot [ord::dbu_to_microns [$box yMin]]
  set head [ord::dbu_to_microns [$box yMax]]
  if {$head < $die_middle} {
    set column_bottom [expr {max($column_bottom, $head + $clearance)}]
  } else {
    set column_top [expr {min($column_top, $foot - 2 * $shrink - $clearance)}]
  }
}

# Bits of a bus in index order
proc bits_of {bus} {
  set bits {}
  for {set bit 0} {$bit < [llength [get_ports $bus\[*\]]]} {incr bit} {
    lappend bits $bus\[$bit\]
  }
  return $bits
}

# Samples and the main clock on the west edge
set west [concat clk rst_n smp_valid [bits_of smp_data]]
set_io_pin_constraint -pin_names $west -region left:$column_bottom-$column_top

# Payload on the east edge
set east [concat pay_valid [bits_of pay_data]]
set_io_pin_constraint -pin_names $east -region right:$spine_bottom-$spine_top

# Register port on the north edge, in port order above the channel
set north [concat reg_clk reg_rst_n rp_req rp_we [bits_of rp_addr] [bits_of rp_wdata] rp_ack [bits_of rp_rdata]]
set_io_pin_constraint -pin_names $north -region top:$channel_left-$channel_right -group -order

# Test ports on the south edge, below the channel that leads to the partitions' scan pins
set south [concat scan_en test_mode [bits_of scan_in] [bits_of scan_out]]
set_io_pin_constraint -pin_names $south -region bottom:$channel_left-$channel_right

# The base places its pins, the stepping takes the base's: west, south and east pins at the
# same place, layer and shape, north pins at the same x on the lower north edge. The table
# holds boxes in database units, since a centre and size in microns can round a pin's length.
set die_top [[$block getDieArea] yMax]
set tech [[ord::get_db] getTech]
if {![info exists ::env(BASE_PINS)]} {
  place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}
} else {
  set table [open $::env(BASE_PINS)]
  foreach line [split [read $table] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line name edge layer x0 y0 x1 y1 base_top
    if {$edge eq "north"} {
      set y0 [expr {$y0 - $base_top + $die_top}]
      set y1 [expr {$y1 - $base_top + $die_top}]
    }
    set bterm [$block findBTerm $name]
    # Supply pins are the stepping's own grid's, on its own outline
    if {[[$bterm getNet] isSpecial]} continue
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus PLACED
  }
  close $table
}

# Pin table for the stepping: name, edge, layer, box and the die's top in database units
set table [open [file rootname $::env(STAGE_OUT)].pins w]
puts $table "# pin edge layer x0 y0 x1 y1 die_top (database units)"
set die_right [[$block getDieArea] xMax]
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= 0} {
        set edge west
      } elseif {[$box xMax] >= $die_right} {
        set edge east
      } elseif {[$box yMin] <= 0} {
        set edge south
      } else {
        set edge north
      }
      puts $table [list [$bterm getName] $edge [[$box getTechLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] $die_top]
    }
  }
}
close $table

save_stage [file rootname $::env(STAGE_OUT)].def
