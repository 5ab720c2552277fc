# One mode's constraints at one corner, as the timer holds them on the routed level
source $::env(FLOW_DIR)/common/load.tcl

# The mode alone, on the routed parasitics
set mode $::env(HANDOFF_MODE)
set_mode $mode
read_spef $::env(HANDOFF_SPEF)

# The session has one corner, as each of sign-off's has. With all three, the reference register
# would be the one nearest the mean at every corner together, and the driving cell would name
# the slow corner's library, which a timer loaded with another corner's Liberty cannot find.
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(STAGE_OUT)
