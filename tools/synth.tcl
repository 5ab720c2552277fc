# Synthesis of one level with gatesyn, driven by tools/tools.mk
# usage: gatesyn tools/synth.tcl   (settings come from the environment)

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "synth.tcl: $name is not set"
    exit 3
  }
  return $::env($name)
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out

set_thread_count [setting SYNTH_THREADS]

# Libraries: the first Vt gives the flops, macros come last
read_lef [setting SYNTH_LEF]
read_liberty [setting SYNTH_LIB]
set_dont_use [setting SYNTH_DONT_USE]

# Registers stay as the RTL names them, so the register-by-register checks can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_reset_inputs [setting SYNTH_RESET]
read_rtl -top $top -include rtl [setting SYNTH_RTL]
link_design $top

# Instantiated clock gates stay, also those that are always enabled
set gates [get_cells -hierarchical [setting SYNTH_CLOCK_GATES]]
puts "synth.tcl: [llength $gates] clock gates kept"
set_dont_touch $gates

read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

synthesize -effort [setting SYNTH_EFFORT] -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/synth.v
