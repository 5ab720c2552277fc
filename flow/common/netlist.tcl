# Netlist of a stage, and a functional copy for equivalence without the scan outputs
source $::env(FLOW_DIR)/common/load.tcl

write_verilog $::env(NETLIST_OUT)

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match $::env(SCAN_OUTPUTS) [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}
file mkdir [file dirname $::env(FUNCTIONAL_OUT)]
write_verilog $::env(FUNCTIONAL_OUT)
