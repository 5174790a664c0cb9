1i\
# generated from the placed DEF by tests/cases/soft_bus_changed.sed
# stage 1 bit 5 swapped for its scan twin, the stage 2 valid flop removed
/^ *- u_soft_bus\.stage1_data_reg\\\[5\\\]\$_DFF_P_ /s/ sky130_fd_sc_hd__dfxtp_1 / sky130_fd_sc_hd__sdfxtp_1 /
/^ *- u_soft_bus\.stage2_valid_reg\$_DFF_PP0_ /d
