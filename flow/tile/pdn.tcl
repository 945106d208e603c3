source [file join [file dirname [info script]] .. settings.tcl]
set_thread_count 4

read_db $build_dir/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
global_connect
set_voltage_domain -power VDD -ground VSS

# GRID
# The met4 straps are the tile's supply pins. The sector joins them from its met5 straps, so the tile
# has nothing on met5.
define_pdn_grid -name tile_grid -pins met4
add_pdn_stripe -grid tile_grid -layer met1 -width $tile_rail_width -followpins
add_pdn_stripe -grid tile_grid -layer met4 -width $tile_strap_width -pitch $tile_strap_pitch \
  -offset $tile_strap_offset -extend_to_boundary
add_pdn_connect -grid tile_grid -layers {met1 met4}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/3_pdn.odb
