# abstract, netlists and DEF of the hand-off database
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS_LIST) {
  read_lef $lef
}
read_db $::env(FINAL_DB)
set out $::env(HANDOFF_DIR)
set top $::env(TOP)

# Each layer that the block uses is blocked whole over the die, so the top
# routes over the block on met5 alone and reaches the pins from outside.
write_abstract_lef -bloat_occupied_layers $out/$top.lef.raw

write_verilog $out/$top.v
write_verilog -include_pwr_gnd $out/$top.pg.v
write_def $out/$top.def
puts "views: abstract and netlists written"
