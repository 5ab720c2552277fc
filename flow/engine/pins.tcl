# Engine pins: all on the south edge, which faces the spine, in slice order
source $::env(FLOW_DIR)/common/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]

# Payload bit k is the decision at the k-th data position, which skips position 0 and the
# powers of two, so symbol j (positions 2j and 2j+1) carries zero, one or two payload bits.
set payload_symbol {}
for {set position 0} {$position < 128} {incr position} {
  if {$position == 0 || ($position & ($position - 1)) == 0} continue
  lappend payload_symbol [expr {$position / 2}]
}

proc slice_pins {symbol} {
  global payload_symbol
  set pins {}
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend pins "in_data\[[expr {8 * $symbol + $bit}]\]"
  }
  foreach k [lsearch -all -exact $payload_symbol $symbol] {
    lappend pins "out_payload\[$k\]"
  }
  return $pins
}

proc bus {name width} {
  set pins {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend pins "$name\[$bit\]"
  }
  return $pins
}

set west {}
for {set symbol 0} {$symbol < 32} {incr symbol} {
  lappend west {*}[slice_pins $symbol]
}
set east {}
for {set symbol 32} {$symbol < 64} {incr symbol} {
  lappend east {*}[slice_pins $symbol]
}

# Control in the middle, with the clock at the centre of the edge
set control [concat [bus scan_in 8] [bus cfg 24] rst_n [bus eng_phase 2] in_valid [bus in_seq 9] \
  clk \
  out_valid [bus out_seq 9] [bus out_stats 4] [lrange [bus cfg 48] 24 end] scan_en [bus scan_out 8]]

set ports [llength [$block getBTerms]]
set placed [expr {[llength $west] + [llength $control] + [llength $east]}]
if {$ports != $placed} {
  error "pins: $placed of $ports ports have a place"
}

# Pins sit on M5 tracks, whose supply straps stay inside the core.
set track_offset 0.012
set track_pitch 0.048
proc track_x {x} {
  global track_offset track_pitch
  return [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
}

proc place_row {pins x0 x1} {
  set step [expr {($x1 - $x0) / [llength $pins]}]
  set x [expr {$x0 + $step / 2}]
  foreach pin $pins {
    place_pin -pin_name $pin -layer M5 -location [list [track_x $x] 0] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

set edge_margin 2.0
set control_pitch 0.192
set control_half [expr {[llength $control] * $control_pitch / 2}]
set middle [expr {$die_width / 2}]
place_row $west $edge_margin [expr {$middle - $control_half - 1.0}]
place_row $control [expr {$middle - $control_half}] [expr {$middle + $control_half}]
place_row $east [expr {$middle + $control_half + 1.0}] [expr {$die_width - $edge_margin}]

save_stage
