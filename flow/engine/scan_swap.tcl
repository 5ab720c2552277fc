# Scan flops in place of the plain ones, before placement
# OpenROAD's scan_replace crashes on this kit, so each DFFHQN is rebuilt as the SDFH of the same
# size and Vt under the same name. Both store the complement (QN only), so the function stays.
source $::env(FLOW_DIR)/common/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: no net scan_en"
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[123]_ASAP7_75t_} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set swapped [dict create]
foreach inst $flops {
  regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  dict incr swapped [$scan_master getName]
}
global_connect

# Every flop of the engine must now be a scan flop.
set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    incr plain
  }
}
dict for {master count} $swapped {
  puts "scan_swap: $count $master"
}
if {$plain} {
  error "scan_swap: $plain flops have no scan twin"
}

save_stage
