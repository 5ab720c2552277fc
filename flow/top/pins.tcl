# sdd_top pins
source $::env(FLOW_DIR)/common/load.tcl

# Channel between the west and east partitions
# Pins keep half a micron from the partitions' corners, where the router cannot reach them.
set block [ord::get_db_block]
set channel_left [expr {[ord::dbu_to_microns [[[$block findInst u_engine0] getBBox] xMax]] + 0.5}]
set channel_right [expr {[ord::dbu_to_microns [[[$block findInst u_engine2] getBBox] xMin]] - 0.5}]

# West, south and east pins stay below 332 um, so that they keep their places when the
# next stepping cuts 17.5 um off the north edge.
set kept_top 331.5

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
set_io_pin_constraint -pin_names $west -region left:0.5-$kept_top

# Payload on the east edge
set east [concat pay_valid [bits_of pay_data]]
set_io_pin_constraint -pin_names $east -region right:0.5-$kept_top

# Register port on the north edge, in port order above the channel
set north [concat reg_clk reg_rst_n rp_req rp_we [bits_of rp_addr] [bits_of rp_wdata] rp_ack [bits_of rp_rdata]]
set_io_pin_constraint -pin_names $north -region top:$channel_left-$channel_right -group -order

# Test ports on the south edge, below the channel that leads to the partitions' scan pins
set south [concat scan_en test_mode [bits_of scan_in] [bits_of scan_out]]
set_io_pin_constraint -pin_names $south -region bottom:$channel_left-$channel_right

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}

save_stage [file rootname $::env(STAGE_OUT)].def
