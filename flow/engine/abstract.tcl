# Abstract of the routed engine: LEF with pins and obstructions, and this corner's Liberty
source $::env(FLOW_DIR)/common/load.tcl

set top $::env(DESIGN_TOP)
set corner $::env(ABSTRACT_CORNER)
set folder $::env(BUILD_DIR)/abstract

read_spef $::env(ABSTRACT_SPEF)
write_timing_model -library_name ${top}_$corner -cell_name $top $folder/${top}_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $folder/$top.lef
}
