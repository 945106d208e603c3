source [file join [file dirname [info script]] .. settings.tcl]
source $root_dir/flow/scan.tcl
source $root_dir/flow/ports.tcl
source $root_dir/flow/checks.tcl
set_thread_count 4

read_db $build_dir/3_pdn.odb
define_corners ss ff
foreach corner {ss ff} {
  read_liberty -corner $corner $cell_lib($corner)
  read_liberty -corner $corner $views_dir/tile_$corner_name($corner).lib
  foreach cell $sram_cells {
    read_liberty -corner $corner $build_dir/sram/$cell.lib
  }
}
read_constraints $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $sector_routing_layers -clock met3-$sector_top_layer
foreach pattern $dont_use_cells {
  set_dont_use [get_lib_cells */$pattern]
}

# PORT BUFFERS AND TIES
# Each port gets a buffer in the ring or the corridor, and each tied input of a tile or an SRAM gets
# a tie cell of its own beside the pin.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell

# The buffers of ports that only face a tile pin across the ring come out again. Placed among the
# rest before global placement they crowded the ring at u_tile_nw's north pin band, and global
# routing sent trk_n_i[18] around the tile (R41, R42). The inputs get theirs back at once from
# buffer_bare_inputs, and the placer kept those beside their ports (R43). The 193 outputs that a
# tile drives stay without one: placed at their ports they doubled the buffers in the ring above
# u_tile_nw's north pin band, and the global route again took its nets around the tile (-2.49 ns,
# R45). Sign-off's electrical check lists them.
set block [ord::get_db_block]
set tiles {u_tile_sw u_tile_se u_tile_nw u_tile_ne}
set straight {}
foreach bterm [$block getBTerms] {
  set port_net [$bterm getNet]
  if {$port_net eq "NULL" || [llength [$port_net getITerms]] != 1} continue
  set buffer [[lindex [$port_net getITerms] 0] getInst]
  if {![string match *buf* [[$buffer getMaster] getName]]} continue
  set other ""
  foreach iterm [$buffer getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne $port_net} {
      set other [$iterm getNet]
    }
  }
  if {$other eq "" || $other eq "NULL"} continue
  set loads [lmap iterm [$other getITerms] {expr {[$iterm getInst] eq $buffer ? [continue] : [[$iterm getInst] getName]}}]
  if {[llength $loads] == 1 && [lindex $loads 0] in $tiles} {
    lappend straight [$buffer getName]
  }
}
puts "ports wired straight to a tile pin: [llength $straight]"
if {[llength $straight] > 0} {
  remove_buffers {*}$straight
}
buffer_bare_inputs $port_buffer_cell

set tie_library [get_name [get_property [lindex [get_lib_cells $tie_cell] 0] library]]
foreach port {HI LO} {
  repair_tie_fanout $tie_library/$tie_cell/$port
}

# GLOBAL PLACEMENT
# Tiles and SRAMs stay where the floorplan put them.
set_placement_padding -masters $tie_cell -left $tie_padding_sites -right $tie_padding_sites
global_placement {*}$global_placement_options(sector) -density $place_density(sector)

# SCAN CHAINS
# Chains 0 to 3 pass through the tiles and end in a tail of sector flops next to their scan_out
# pins. A tile's scan output otherwise crosses up to two tiles' height to the south edge, which
# missed the output budget in functional mode. The sector control's other flops form chains 4 to 7,
# one for each quarter of them taken from west to east.
set flops {}
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdfxtp_* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set tail_length 4
for {set chain 0} {$chain < 4} {incr chain} {
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  lassign [scan_pin_location $port_net] pin_x pin_y
  set by_distance {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend by_distance [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $inst]
  }
  set tail {}
  foreach entry [lrange [lsort -integer -index 0 $by_distance] 0 [expr {$tail_length - 1}]] {
    lappend tail [lindex $entry 1]
  }
  set rest {}
  foreach inst $flops {
    if {$inst ni $tail} {
      lappend rest $inst
    }
  }
  set flops $rest

  # The port buffer takes the tail's last flop, and the tile's scan output feeds the first.
  set tile_net ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tile_net [[[$iterm getInst] findITerm A] getNet]
    }
  }
  set stitched [stitch_scan_chain $tail $tile_net $port_net $scan_band_height]
  puts "scan chain $chain: tile chain and [llength $stitched] sector flops"
}

set located {}
foreach inst $flops {
  lappend located [list [lindex [$inst getLocation] 0] $inst]
}
set located [lsort -integer -index 0 $located]
set per_chain [expr {int(ceil([llength $located] / 4.0))}]
for {set chain 4} {$chain < 8} {incr chain} {
  set first [expr {($chain - 4) * $per_chain}]
  set members {}
  foreach entry [lrange $located $first [expr {$first + $per_chain - 1}]] {
    lappend members [lindex $entry 1]
  }
  set stitched [stitch_scan_chain $members [[$block findBTerm "scan_in\[$chain\]"] getNet] [[$block findBTerm "scan_out\[$chain\]"] getNet] $scan_band_height]
  puts "scan chain $chain: [llength $stitched] flops"
}
buffer_bare_inputs $port_buffer_cell
move_port_buffers $tiles

# TILE RESET
# The four tiles' reset pins get a net of their own behind the port buffer, so that repair buffers
# them as one long wire and not as far leaves of the control's reset tree (7.5 ns of buffers to
# u_tile_nw, R38). Timing-driven placement rebuffers the reset net, so the pins are moved after it
# and the buffers that then drive nothing are taken out (R39).
set port_buffer [[lindex [[[$block findBTerm rst_n] getNet] getITerms] 0] getInst]
set tile_reset_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_cell] tile_reset_buffer]
set tile_reset [odb::dbNet_create $block tile_reset]
[$tile_reset_buffer findITerm A] connect [[$port_buffer findITerm X] getNet]
[$tile_reset_buffer findITerm X] connect $tile_reset
$tile_reset_buffer setLocation {*}[$port_buffer getLocation]
$tile_reset_buffer setPlacementStatus PLACED
foreach tile [get_cells -filter "ref_name == tile" *] {
  set pin [[$block findInst [get_full_name $tile]] findITerm rst_n]
  set old_net [$pin getNet]
  $pin disconnect
  $pin connect $tile_reset
  remove_unread_drivers $old_net
}
check_constraints
check_supplies
write_db $build_dir/4_1_gpl.odb

# REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
set_placement_padding -masters $tie_cell -left $tie_padding_sites -right $tie_padding_sites
detailed_placement
check_placement -verbose
check_supplies
write_db $build_dir/4_place.odb
