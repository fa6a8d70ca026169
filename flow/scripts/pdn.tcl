source flow/scripts/common.tcl
read_db $build/floorplan.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$design eq "cfe_slice"} {
  # rails, M5 and M6 straps over the whole block; the M6 straps are the pins that the top lands on
  define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # memories: their M4 supply pins meet the M5 straps that cross them
  define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo $macro_halo
  add_pdn_connect -grid memories -layers {M4 M5}
}

if {$design eq "cfe_top"} {
  # rails and M5/M6 straps where the top has rows, M8 and M9 over the whole die; the M9 straps are the pins for the bumps
  define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch $grid_pitch -offset $grid_offset
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch $grid_pitch -offset $grid_offset
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  add_pdn_connect -grid core -layers {M6 M9} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # slices: via stacks where the M9 straps cross their M6 supply pins
  define_pdn_grid -name slices -voltage_domains CORE -macro -cells cfe_slice -halo $macro_halo
  add_pdn_connect -grid slices -layers {M6 M9} -cut_pitch 0.078
}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
write_db $build/pdn.odb
