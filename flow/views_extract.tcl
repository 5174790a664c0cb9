# parasitics of the hand-off database at one corner
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS_LIST) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

define_process_corner -ext_model_index 0 $::env(VIEW_CORNER)
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(SPEF_OUT)
puts "views: parasitics $::env(VIEW_CORNER) written"
