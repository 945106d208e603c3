source [file join [file dirname [info script]] .. settings.tcl]
source $root_dir/flow/scan.tcl
set_thread_count 4

read_lef $tech_lef
read_lef $cell_lef
read_lef $tile_flow_views_dir/tile.lef
foreach cell $sram_cells {
  read_lef $build_dir/sram/$cell.lef
}
read_liberty $cell_lib(ss)
read_liberty $tile_flow_views_dir/tile_$corner_name(ss).lib
foreach cell $sram_cells {
  read_liberty $build_dir/sram/$cell.lib
}
read_verilog $build_dir/1_synth.v
link_design sector

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc dbu {value} {
  global dbu
  expr {round($value * $dbu)}
}

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

set tile_master [$db findMaster tile]
set golden_master [$db findMaster $golden_cell]
set check_master [$db findMaster $check_cell]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
set golden_width [um [$golden_master getWidth]]
set golden_height [um [$golden_master getHeight]]
set check_width [um [$check_master getWidth]]
set check_height [um [$check_master getHeight]]

# S-N pin band of the tile, from the pins on its south edge
set band_min 1e9
set band_max -1e9
foreach mterm [$tile_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  set box [$mterm getBBox]
  if {[$box yMin] <= 0} {
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set band_min [expr {min($band_min, $x)}]
    set band_max [expr {max($band_max, $x)}]
  }
}

# OUTLINE
# The control strip stacks a golden row, the logic band with the check SRAM and a second golden row,
# with a clear band above and below for the port-1 ties and 60 um between macro rows.
set golden_south_y [snap_up $sram_clear_band $row_height]
set check_y [snap_up [expr {$golden_south_y + $golden_height + $sram_spacing}] $row_height]
set golden_north_y [snap_up [expr {$check_y + $check_height + $sram_spacing}] $row_height]
set strip_height [snap_up [expr {$golden_north_y + $golden_height + $sram_clear_band}] $row_height]
# The north ring holds a buffer for every port above the north tiles' pin bands, 97 of them over
# u_tile_nw's 97 um band. In 6 rows they crowded the ring, and global routing sent the north nets
# around the tile (R45), so the ring has 11 rows and the buffers stand in a staircase (flow/ports.tcl).
set north_ring [expr {11 * $row_height}]
set west_x $sector_ring_x
set east_x [expr {$west_x + $tile_width + $tile_channel_x}]
set south_y $strip_height
set north_y [expr {$south_y + $tile_height + $tile_channel_y}]
set die_width [expr {$east_x + $tile_width + $sector_ring_x}]
set die_height [expr {$north_y + $tile_height + $north_ring}]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height]
source $platform_dir/make_tracks.tcl
puts [format "sector die %.2f x %.2f um, control strip %.2f um" $die_width $die_height $strip_height]

# TILES
# All four tiles sit in R0 on the track grid, so every pin of one tile faces its partner on the next.
foreach {name x y} [list u_tile_sw $west_x $south_y u_tile_se $east_x $south_y u_tile_nw $west_x $north_y u_tile_ne $east_x $north_y] {
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
}

# CORRIDORS
# Each corridor runs under a south tile's pin band, from the strip's top down to the south edge.
set corridor_a [list [expr {$west_x + $band_min - $sector_corridor_margin}] [expr {$west_x + $band_max + $sector_corridor_margin}]]
set corridor_b [list [expr {$east_x + $band_min - $sector_corridor_margin}] [expr {$east_x + $band_max + $sector_corridor_margin}]]
puts [format "corridor A %.2f to %.2f um, corridor B %.2f to %.2f um" {*}$corridor_a {*}$corridor_b]

# SRAMS
# Port 0 of a golden SRAM sits on its south and west faces. The north row keeps R0, so port 0 faces
# the logic band below it, and the south row is mirrored (MX) so port 0 faces up. The east column
# keeps a clear band on its far east face, and the west column is centred between the corridors.
set golden_west_x [snap [expr {([lindex $corridor_a 1] + [lindex $corridor_b 0] - $golden_width) / 2}] $tile_grid_x]
set golden_east_x [snap [expr {$die_width - $sram_clear_band - $golden_width}] $tile_grid_x]
if {$golden_east_x < [lindex $corridor_b 1]} {
  error "the east golden SRAMs overlap corridor B; the tile is too narrow for two golden columns"
}
set check_x [snap [expr {([lindex $corridor_a 1] + [lindex $corridor_b 0] - $check_width) / 2}] $tile_grid_x]

set srams [list \
  u_control.u_golden_sw.u_sram $golden_west_x $golden_north_y R0 \
  u_control.u_golden_se.u_sram $golden_east_x $golden_north_y R0 \
  u_control.u_golden_nw.u_sram $golden_west_x $golden_south_y MX \
  u_control.u_golden_ne.u_sram $golden_east_x $golden_south_y MX \
  u_control.u_check.u_sram $check_x $check_y R0]
foreach {name x y orientation} $srams {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ROWS AND KEEP-OUTS
# Each SRAM keeps a halo free of cells, and the rows are cut around it. A tile keeps one row free
# above and below, because the met1 rail on the row edge that meets its outline shorts to the tile's
# met1 obstruction. It takes no halo at the sides, so the vertical channel keeps its rows and taps.
foreach {name x y orientation} $srams {
  odb::dbBox_create [$block findInst $name] [dbu $sram_halo] [dbu $sram_halo] [dbu $sram_halo] [dbu $sram_halo]
}
foreach name {u_tile_sw u_tile_se u_tile_nw u_tile_ne} {
  odb::dbBox_create [$block findInst $name] 0 [dbu $row_height] 0 [dbu $row_height]
}
cut_rows -halo_width_x 0 -halo_width_y 0

# The channels carry only top-level wires and the buffers of clock, reset and scan, so global
# placement keeps the control logic out of them. Repair buffers may still go there.
set channels [list \
  [list [expr {$west_x + $tile_width}] $south_y $east_x [expr {$north_y + $tile_height}]] \
  [list $west_x [expr {$south_y + $tile_height}] [expr {$east_x + $tile_width}] $north_y]]

# The band between golden_sw and u_tile_sw carries the south-west tile's lanes east to the logic.
# The channels above and below the check SRAM hold the west goldens' port-0 pins and open into
# corridor B. Global placement packed all three with logic, and routing then failed at their mouths.
set golden_sw_box [[$block findInst u_control.u_golden_sw.u_sram] getBBox]
set golden_nw_box [[$block findInst u_control.u_golden_nw.u_sram] getBBox]
set check_box [[$block findInst u_control.u_check.u_sram] getBBox]
lappend channels \
  [list [lindex $corridor_a 1] [um [$golden_sw_box yMax]] [um [$golden_sw_box xMax]] $south_y] \
  [list [um [$check_box xMin]] [um [$check_box yMax]] [lindex $corridor_b 0] [um [$golden_sw_box yMin]]] \
  [list [um [$check_box xMin]] [um [$golden_nw_box yMax]] [lindex $corridor_b 0] [um [$check_box yMin]]]
foreach box $channels {
  lassign $box x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
  $blockage setSoft
}

# PINS
# A sector pin sits at the offset of the tile pin that it continues, so sector pins meet the next
# sector's pins exactly as tile pins meet across a channel.
proc tile_pin {instance pin} {
  global block
  set box [[[$block findInst $instance] findITerm $pin] getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_edge_pin {name edge x y} {
  global die_width die_height pin_layer_vertical pin_layer_horizontal
  switch $edge {
    N { place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x $die_height] -pin_size {0.14 1.0} -force_to_die_boundary }
    S { place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x 0] -pin_size {0.14 1.0} -force_to_die_boundary }
    E { place_pin -pin_name $name -layer $pin_layer_horizontal -location [list $die_width $y] -pin_size {1.0 0.3} -force_to_die_boundary }
    W { place_pin -pin_name $name -layer $pin_layer_horizontal -location [list 0 $y] -pin_size {1.0 0.3} -force_to_die_boundary }
  }
}

# Tracks: bits 23:0 belong to the west tile of a north or south edge and the south tile of an east
# or west edge.
foreach {edge first second} {N u_tile_nw u_tile_ne S u_tile_sw u_tile_se E u_tile_se u_tile_ne W u_tile_sw u_tile_nw} {
  set side [string tolower $edge]
  foreach direction {i o} {
    for {set bit 0} {$bit < 48} {incr bit} {
      set instance [expr {$bit < 24 ? $first : $second}]
      lassign [tile_pin $instance "trk_${side}_${direction}\[[expr {$bit % 24}]\]"] x y
      place_edge_pin "trk_${side}_${direction}\[$bit\]" $edge $x $y
    }
  }
}

# Frame bus: in below the south-west tile's frame-bus pins, out above the north-west tile's.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match fb_in_* $name]} {
    lassign [tile_pin u_tile_sw $name] x y
    place_edge_pin $name S $x $y
  } elseif {[string match fb_out_* $name]} {
    lassign [tile_pin u_tile_nw $name] x y
    place_edge_pin $name N $x $y
  }
}

# AHB-Lite, clock, reset and scan take the free slots of corridor B's band, in port order.
set free_slots {}
foreach mterm [$tile_master getMTerms] {
  set name [$mterm getName]
  set box [$mterm getBBox]
  if {[$mterm getSigType] eq "SIGNAL" && [$box yMin] <= 0 && ![string match trk_* $name]} {
    lappend free_slots [expr {$east_x + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
  }
}
set free_slots [lsort -real $free_slots]
set south_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] eq "SIGNAL" && [regexp {^(ahb_|clk$|rst_n$|scan_)} $name]} {
    lappend south_ports $name
  }
}
set south_ports [lsort -dictionary $south_ports]
if {[llength $south_ports] > [llength $free_slots]} {
  error "[llength $south_ports] south ports for [llength $free_slots] slots in corridor B"
}
foreach name $south_ports x [lrange $free_slots 0 [expr {[llength $south_ports] - 1}]] {
  place_edge_pin $name S $x 0
}

# SOUTH PIN ROWS
# The south pins stand at the met2 pitch, so their own wires fill the lowest global-route row under
# each group. The first three rows there are kept free of cells, which otherwise pack against the
# pins (port buffers and hold buffers) and overflow that row.
set south_pin_x {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] == 0} {
        lappend south_pin_x [um [$box xMin]] [um [$box xMax]]
      }
    }
  }
}
set south_pin_x [lsort -real $south_pin_x]
set group_start [lindex $south_pin_x 0]
set group_end $group_start
foreach x [concat [lrange $south_pin_x 1 end] 1e9] {
  if {$x - $group_end > $south_pin_gap} {
    odb::dbBlockage_create $block [dbu [expr {$group_start - $south_pin_margin}]] 0 \
      [dbu [expr {$group_end + $south_pin_margin}]] [dbu [expr {3 * $row_height}]]
    set group_start $x
  }
  set group_end $x
}

# SCAN FLOPS
set swapped [swap_scan_flops $scan_flop_map [$block findNet scan_en]]
puts "scan flops: $swapped"

# TAPS
# The rows under the south pin groups hold no cell but fill, so they take no tap either.
tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x 0 -halo_width_y 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set area [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_cell} continue
    set box [$inst getBBox]
    if {[$box xMax] > [$area xMin] && [$box xMin] < [$area xMax] && [$box yMax] > [$area yMin] && [$box yMin] < [$area yMax]} {
      odb::dbInst_destroy $inst
    }
  }
}

write_db $build_dir/2_floorplan.odb
