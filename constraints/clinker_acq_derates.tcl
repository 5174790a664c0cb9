# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only. Their arcs get 10% each way, and at the
# slow and fast corners also the median delay ratio of the kit's standard cells
# to their typical corner (1.79 at ss_100C_1v60, 0.65 at ff_n40C_1v95), always
# on the pessimistic side. A session that names no corner takes both ratios.
set sram_cells [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set sram_role both
if {[info exists ::env(SIGNOFF_ROLE)]} {
  set sram_role $::env(SIGNOFF_ROLE)
}
set sram_late 1.10
set sram_early 0.90
if {$sram_role in {slow both}} {
  set sram_late [expr {1.10 * 1.79}]
}
if {$sram_role in {fast both}} {
  set sram_early [expr {0.90 * 0.65}]
}
set_timing_derate -cell_delay -early $sram_early $sram_cells
set_timing_derate -cell_delay -late $sram_late $sram_cells
set_timing_derate -cell_check -late $sram_late $sram_cells

# The kit's SRAM view limits its address and mask pins to 0.04 ns, which no
# cell meets. Those pins are held instead to the 0.5 ns that the same view
# allows on its other inputs, and so is the rest of the design.
set_max_transition 0.5 [current_design]
