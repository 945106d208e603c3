source [file join [file dirname [info script]] .. settings.tcl]
set_thread_count 4

read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
# Cells, the tiles' met4 pins and the SRAM rings (vccd1, vssd1) all join one VDD and one VSS.
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^VDD$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^VSS$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -power VDD -ground VSS

# STRAP PITCH
# The rows in the vertical channel and in the east and west rings are only as wide as those gaps,
# so a met4 strap runs down the middle of each. The met5 pitch likewise puts a strap in the middle
# of the horizontal channel and of the north ring. Both pitches come out close to their targets and
# are rounded to 0.01 um, which moves the far straps by a few tens of nanometres.
set tile_box [[$block findInst u_tile_sw] getBBox]
set tile_width [expr {double([$tile_box xMax] - [$tile_box xMin]) / $dbu}]
set tile_height [expr {double([$tile_box yMax] - [$tile_box yMin]) / $dbu}]
set die [$block getDieArea]
set die_height [expr {double([$die yMax]) / $dbu}]
set south_y [expr {double([$tile_box yMin]) / $dbu}]

set ring_centre_x [expr {$sector_ring_x / 2}]
set channel_centre_x [expr {$sector_ring_x + $tile_width + $tile_channel_x / 2}]
set met4_count [expr {max(1, round(($channel_centre_x - $ring_centre_x) / $sector_met4_pitch))}]
set met4_pitch [expr {round(100 * ($channel_centre_x - $ring_centre_x) / $met4_count) / 100.0}]
set met4_offset [expr {round(200 * ($ring_centre_x - $sector_met4_width / 2)) / 200.0}]

set channel_centre_y [expr {$south_y + $tile_height + $tile_channel_y / 2}]
set north_top [expr {double([[[$block findInst u_tile_nw] getBBox] yMax]) / $dbu}]
set ring_centre_y [expr {($die_height + $north_top) / 2}]
set met5_count [expr {max(1, round(($ring_centre_y - $channel_centre_y) / $sector_met5_pitch))}]
set met5_pitch [expr {round(100 * ($ring_centre_y - $channel_centre_y) / $met5_count) / 100.0}]
set met5_offset [expr {round(200 * (fmod($channel_centre_y, $met5_pitch) - $sector_met5_width / 2)) / 200.0}]
puts [format "met4 straps every %.3f um from %.3f um, met5 straps every %.3f um from %.3f um" \
  $met4_pitch $met4_offset $met5_pitch $met5_offset]

# GRID
# The met5 straps are the sector's supply pins. The die mesh continues from their ends at the edge.
define_pdn_grid -name sector_grid -pins met5
add_pdn_stripe -grid sector_grid -layer met1 -width $tile_rail_width -followpins
add_pdn_stripe -grid sector_grid -layer met4 -width $sector_met4_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid sector_grid -layer met5 -width $sector_met5_width -pitch $met5_pitch -offset $met5_offset \
  -extend_to_boundary
add_pdn_connect -grid sector_grid -layers {met1 met4}
add_pdn_connect -grid sector_grid -layers {met4 met5}

# Tiles and SRAMs take their supply from the met5 straps that cross their met4 pins.
define_pdn_grid -name macro_grid -macro -cells [concat tile $sram_cells] -orient {R0 MX} \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid macro_grid -layers {met4 met5}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/3_pdn.odb
