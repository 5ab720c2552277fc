# sdd_top scan flops
source $::env(FLOW_DIR)/common/load.tcl

# Every flop becomes the scan flop of the same edge, drive and Vt, under its own name. The
# scan inputs stay open until the chains are stitched after global placement.
set scan_twin {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} $master_name -> function flavour]} {
    continue
  }
  if {![[$inst getMaster] isSequential] || [string match ICG* $function]} {
    continue
  }
  if {![dict exists $scan_twin $function]} {
    error "scan.tcl: no scan flop for [$inst getName] ($master_name)"
  }
  set twin [$db findMaster [dict get $scan_twin $function]_$flavour]
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  [$flop findITerm D] connect $data
  [$flop findITerm CLK] connect $clock
  [$flop findITerm QN] connect $output
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped"

global_connect

save_stage [file rootname $::env(STAGE_OUT)].def
