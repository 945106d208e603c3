source [file join [file dirname [info script]] .. settings.tcl]
source $root_dir/flow/scan.tcl
set_thread_count 4

read_lef $tech_lef
read_lef $cell_lef
read_liberty $cell_lib(ss)
read_verilog $build_dir/1_synth.v
link_design tile

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The core is sized from the synthesized cells, with their flops already counted as scan flops, for the
# start utilization of the settings. Taps, repair and the clock tree bring it near the 48% target.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $scan_flop_map $name]} {
    set master [$db findMaster [dict get $scan_flop_map $name]]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_side [expr {sqrt($cell_area / $tile_start_utilization)}]
set die_width [expr {ceil(($core_side + 2 * $tile_core_margin_x) / $tile_grid_x) * $tile_grid_x}]
set die_height [expr {ceil(($core_side + 2 * $tile_core_margin_y) / $tile_grid_y) * $tile_grid_y}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $tile_core_margin_x $tile_core_margin_y \
                  [expr {$die_width - $tile_core_margin_x}] [expr {$die_height - $tile_core_margin_y}]]
source $platform_dir/make_tracks.tcl

puts [format "tile cells %.0f um2, core side %.2f um, die %.2f x %.2f um" $cell_area $core_side $die_width $die_height]

# PIN BAND
# The S and N edges share one band of slots. A slot holds an S pin and the N pin that faces it across
# a channel, so a pin of one tile meets its partner of the next tile at the same x.
proc bus_bits {pattern} {
  set bits {}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    set index [expr {[regexp {\[(\d+)\]$} $name -> bit] ? $bit : 0}]
    lappend bits [list $index $name]
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

proc slot_pairs {south_pattern north_pattern} {
  set north [bus_bits $north_pattern]
  set pairs {}
  foreach south [bus_bits $south_pattern] partner $north {
    lappend pairs [list $south $partner]
  }
  return $pairs
}

set track_slots {}
foreach south_in [bus_bits trk_s_i*] north_in [bus_bits trk_n_i*] {
  lappend track_slots [list $south_in [string map {trk_s_i trk_n_o} $south_in]]
  lappend track_slots [list [string map {trk_s_i trk_s_o} $south_in] $north_in]
}

set frame_bus_slots {}
foreach field {data addr valid} {
  lappend frame_bus_slots {*}[slot_pairs fb_in_$field* fb_out_$field*]
}

set config_slots {}
foreach field {wdata addr wr rd run} {
  lappend config_slots {*}[slot_pairs cfg_in_$field* cfg_out_$field*]
}

set readback_slots [concat [slot_pairs rdbk_own_data* rdbk_in_data*] [slot_pairs rdbk_own_valid rdbk_in_valid]]

set south_only_slots {}
foreach pattern {rdbk_pass_data* rdbk_pass_valid clk rst_n scan_en scan_in scan_out} {
  foreach name [bus_bits $pattern] {
    lappend south_only_slots [list $name ""]
  }
}

set track_offset [expr {$pin_pitch_vertical / 2}]
set first_slot [expr {round(($tile_band_offset - $track_offset) / $pin_pitch_vertical)}]
set slot $first_slot
foreach pair [concat $track_slots $frame_bus_slots $config_slots $readback_slots $south_only_slots] {
  set x [expr {$track_offset + $slot * $pin_pitch_vertical}]
  lassign $pair south north
  place_pin -pin_name $south -layer $pin_layer_vertical -location [list $x 0] -pin_size {0.14 1.0} -force_to_die_boundary
  if {$north ne ""} {
    place_pin -pin_name $north -layer $pin_layer_vertical -location [list $x $die_height] -pin_size {0.14 1.0} -force_to_die_boundary
  }
  incr slot
}
puts [format "S-N pin band %.2f to %.2f um" [expr {$track_offset + $first_slot * $pin_pitch_vertical}] \
  [expr {$track_offset + ($slot - 1) * $pin_pitch_vertical}]]

# SIDE PINS
# E and W carry tracks only, centred on the edge, each E pin at the height of the W pin that it faces.
set side_slots {}
foreach east_out [bus_bits trk_e_o*] east_in [bus_bits trk_e_i*] {
  lappend side_slots [list $east_out [string map {trk_e_o trk_w_i} $east_out]]
  lappend side_slots [list $east_in [string map {trk_e_i trk_w_o} $east_in]]
}
set side_offset [expr {$pin_pitch_horizontal / 2}]
set side_span [expr {([llength $side_slots] - 1) * $tile_side_pin_pitch}]
set side_step [expr {round($tile_side_pin_pitch / $pin_pitch_horizontal)}]
set side_track [expr {round(($die_height / 2 - $side_span / 2 - $side_offset) / $pin_pitch_horizontal)}]
foreach pair $side_slots {
  set y [expr {$side_offset + $side_track * $pin_pitch_horizontal}]
  lassign $pair east west
  place_pin -pin_name $east -layer $pin_layer_horizontal -location [list $die_width $y] -pin_size {1.0 0.3} -force_to_die_boundary
  place_pin -pin_name $west -layer $pin_layer_horizontal -location [list 0 $y] -pin_size {1.0 0.3} -force_to_die_boundary
  incr side_track $side_step
}

# PIN BAND KEEP-OUTS
# About 250 nets leave each end of the S-N pin band, and global routing overflowed in those corners.
# Soft blockages keep the placer out of them, so their wires can fan out. Repair buffers may still go there.
set band_end [expr {$track_offset + ($slot - 1) * $pin_pitch_vertical}]
set core [$block getCoreArea]
set keep_out_x [expr {round(($band_end + $tile_band_keep_out_x) * $dbu)}]
set keep_out_y [expr {round($tile_band_keep_out_y * $dbu)}]
foreach {y1 y2} [list [$core yMin] [expr {[$core yMin] + $keep_out_y}] [expr {[$core yMax] - $keep_out_y}] [$core yMax]] {
  set blockage [odb::dbBlockage_create $block [$core xMin] $y1 $keep_out_x $y2]
  $blockage setSoft
}

# EDGE KEEP-OUTS
# Met1 stays off the die edges, outside the rows, and the abstract shows these bands open. The sector
# routes its hop nets up to the tile pins there, and against tile met1 at the edge they made six
# spacing markers (R28).
set met1 [[$db getTech] findLayer met1]
set die [$block getDieArea]
set band [expr {round($tile_edge_keep_out * $dbu)}]
foreach {x1 y1 x2 y2} [list \
    [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $band}] \
    [$die xMin] [expr {[$die yMax] - $band}] [$die xMax] [$die yMax] \
    [$die xMin] [$die yMin] [expr {[$die xMin] + $band}] [$die yMax] \
    [expr {[$die xMax] - $band}] [$die yMin] [$die xMax] [$die yMax]] {
  odb::dbObstruction_create $block $met1 $x1 $y1 $x2 $y2
}

# SCAN FLOPS
set swapped [swap_scan_flops $scan_flop_map [$block findNet scan_en]]
puts "scan flops: $swapped"

# TAPS AND TIES
tapcell -distance $tap_distance -tapcell_master $tap_cell
set tie_library [get_name [get_property [lindex [get_lib_cells $tie_cell] 0] library]]
foreach port {HI LO} {
  repair_tie_fanout $tie_library/$tie_cell/$port
}

write_db $build_dir/2_floorplan.odb
