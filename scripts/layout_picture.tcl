read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS_LIST) {
  read_lef $lef
}
set def [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$::env(LAYOUT_DIR)/5_detail_place.def"}]
set image [expr {[info exists ::env(PICTURE_PNG)] ? $::env(PICTURE_PNG) : "$::env(REPORT_DIR)/layout.png"}]
read_def $def

# cells, macros, regions, pins and wires, without the power grid, taps and fill
set options {}
foreach option {Nets/Power Nets/Ground Instances/Physical/Welltap {Instances/Physical/Fill cell}} {
  lappend options -display_option [list $option false]
}
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 2.5}]
save_image -resolution $resolution {*}$options $image
