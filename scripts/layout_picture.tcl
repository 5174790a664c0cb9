read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS_LIST) {
  read_lef $lef
}
set def [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$::env(LAYOUT_DIR)/5_detail_place.def"}]
set image [expr {[info exists ::env(PICTURE_PNG)] ? $::env(PICTURE_PNG) : "$::env(REPORT_DIR)/layout.png"}]
read_def $def

# cells, macros, regions and pins, without the power grid and the taps
set options {}
foreach option {Nets/Power Nets/Ground Instances/Physical/Welltap} {
  lappend options -display_option [list $option false]
}
save_image -resolution 2.5 {*}$options $image
