source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] power_eco.tcl]

# The finish stage's bound on the soft-bus slew, read on its own database
# with the bound that the case gives. A bound under the block's slew must
# make it fail.
load_stage 9_final
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
check_soft_bus_slew $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre $::env(SLEW_BOUND)
