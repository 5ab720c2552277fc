# sdd_top floorplan: outline, rows, partitions and macros

source $::env(FLOW_DIR)/common/load.tcl

# Sizes on the placement grid
set site_width 0.054
set row_height 0.270
proc grid_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}
proc grid_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

set engine [[ord::get_db] findMaster sdd_engine]
set engine_width [ord::dbu_to_microns [$engine getWidth]]
set partition_width [grid_up $engine_width $site_width]
set partition_height [grid_up [ord::dbu_to_microns [$engine getHeight]] $row_height]

# The input column holds the staging macros with a row strip of at least 14 um beside them
# for the gearbox, so it gets taps. The output column holds the reorder macros and the
# collector. The spine carries the four input buses and their returns between the rows of
# partitions.
set input_width [grid_up 50.0 $site_width]
set output_width [grid_up 38.0 $site_width]
set spine_height [grid_up 70.0 $row_height]

set west_x $input_width
set east_x [grid_down [expr {$west_x + $engine_width + 12.0}] $site_width]
set die_width [expr {$east_x + $partition_width + $output_width}]
set die_height [expr {2 * $partition_height + $spine_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $::env(KIT)/openRoad/make_tracks.tcl

# Partitions
# The south row is mirrored about the x axis so that every partition has its pins on the
# edge that faces the spine, in the same order. place_macro moves each macro by up to a few
# tens of nanometres so that its pins sit on the top's tracks, which the router needs.
set north_y [expr {$partition_height + $spine_height}]
place_macro -macro_name u_engine0 -location [list $west_x $north_y] -orientation R0
place_macro -macro_name u_engine1 -location [list $west_x 0] -orientation MX
place_macro -macro_name u_engine2 -location [list $east_x $north_y] -orientation R0
place_macro -macro_name u_engine3 -location [list $east_x 0] -orientation MX

# Macros of one kind, in the order of their names
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Staging macros
# Stacked on the west edge, two at each end of the column, mirrored so that their pin
# walls face the gearbox. Four rows between the two of a pair keep the pins at their
# facing corners apart, which the router cannot reach where the macros abut.
set staging [macros_of fakeram7_64x256]
set staging_height [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram7_64x256] getHeight]]
set staging_gap [expr {4 * $row_height}]
set staging_y [list \
  [expr {$die_height - $staging_height}] \
  [expr {$die_height - 2 * $staging_height - $staging_gap}] \
  [expr {$staging_height + $staging_gap}] \
  0]
foreach name $staging y $staging_y {
  place_macro -macro_name $name -location [list 0 $y] -orientation MY
}

# Reorder macros
# Flush with the east edge, one on each side of the spine, pin walls facing the collector.
set reorder [macros_of fakeram_256x128]
set reorder_master [[ord::get_db] findMaster fakeram_256x128]
set reorder_x [grid_down [expr {$die_width - [ord::dbu_to_microns [$reorder_master getWidth]]}] $site_width]
set reorder_height [ord::dbu_to_microns [$reorder_master getHeight]]
set reorder_y [list $north_y [expr {$partition_height - $reorder_height}]]
foreach name $reorder y $reorder_y {
  place_macro -macro_name $name -location [list $reorder_x $y] -orientation R0
}

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

puts [format "die %.3f x %.3f um, partitions %.3f x %.3f um" $die_width $die_height $partition_width $partition_height]

save_stage [file rootname $::env(STAGE_OUT)].def
