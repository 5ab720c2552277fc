# sdd_top power grid
source $::env(FLOW_DIR)/common/load.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Top-level cells
# M1 and M2 rails, M5 and M6 straps over the top's own rows, and M7 straps over the whole
# die. The M7 straps are the block's supply pins, where the chip's M8 straps will cross them.
# M6 stands at the engine's pitch of 5.4 um: at 10.8 um the static drop in the west and
# east columns, whose logic switches with every beat, reached 2.5% against 1.5%. M5 keeps
# 10.8 um, since the register port's 85 pins in the 11 um spine channel need its tracks.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 5.4
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# V6 cuts at the default pitch stand closer than the spacing rule allows.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# Partitions
# Their grid ends in M6 straps, which the top's M7 straps cross and join.
define_pdn_grid -macro -cells sdd_engine -name partition -voltage_domains CORE
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM macros
# Their supply pins are M4 bars. Each SRAM draws 13 to 16 mW, which the top's M5 straps at
# their pitch brought down with 3.4% of drop, so each gets its own dense M5 and M6 straps,
# joined to the top's M7 straps above.
define_pdn_grid -macro -cells {fakeram7_64x256 fakeram_256x128} -name sram -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.54
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

save_stage [file rootname $::env(STAGE_OUT)].def
