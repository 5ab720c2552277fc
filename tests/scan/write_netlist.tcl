# Netlist of a placed database, for the scan shift test

foreach lef $::env(KIT_LEF) {
  read_lef $lef
}
foreach lib $::env(KIT_LIB) {
  read_liberty $lib
}
read_db $::env(STAGE_IN)

write_verilog $::env(NETLIST_OUT)
