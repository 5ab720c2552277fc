# Kit views, the design and its constraints at the start of a stage

foreach lef $::env(KIT_LEF) {
  read_lef $lef
}
foreach lib $::env(KIT_LIB) {
  read_liberty $lib
}

if {[info exists ::env(STAGE_IN)] && [string match *.odb $::env(STAGE_IN)]} {
  read_db $::env(STAGE_IN)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_TOP)
}

# Views for the level above are timed without the port driver
if {[info exists ::env(ABSTRACT_CORNER)]} {
  set ::abstract_view 1
}
read_sdc $::env(FLOW_SDC)
source $::env(KIT)/setRC.tcl
set_dont_use $::env(DONT_USE)

# Saves the stage's database, and a DEF where a later tool needs one
proc save_stage {{def ""}} {
  write_db $::env(STAGE_OUT)
  if {$def ne ""} {
    write_def $def
  }
}
