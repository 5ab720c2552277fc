# sdd_top taps and macro keep-outs
source $::env(FLOW_DIR)/common/load.tcl

# Rows stop 1.08 um short of every macro, which keeps the strip beside the staging macros
# above 14 um so that it still gets taps.
tapcell \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -distance 25 \
  -halo_width_x 1.08 \
  -halo_width_y 1.08

save_stage [file rootname $::env(STAGE_OUT)].def
