# supply nets
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name Core -power VPWR -ground VGND

# core grid
# met1 rails under met4 and met5 straps. The met5 straps run out to the west
# and east edges of the die and become the supply pins there.
define_pdn_grid -name core_grid -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.6 -pitch 55.2 -offset 27.6
add_pdn_stripe -grid core_grid -layer met5 -width 3.2 -pitch 40.8 -offset 20.4 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# SRAM grids
# The core's met5 straps cross every SRAM, which blocks only up to met4, and
# land on the vertical sides of its met4 supply ring.
define_pdn_grid -name sram_grid -macro -cells {sky130_sram_.*} -grid_over_boundary -halo 2.0
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen

foreach net {VPWR VGND} {
  check_power_grid -net $net -floorplanning
}
