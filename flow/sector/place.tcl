source [file join [file dirname [info script]] .. settings.tcl]
source $root_dir/flow/scan.tcl
source $root_dir/flow/ports.tcl
source $root_dir/flow/checks.tcl
set_thread_count 4

read_db $build_dir/3_pdn.odb
define_corners ss ff
foreach corner {ss ff} {
  read_liberty -corner $corner $cell_lib($corner)
  read_liberty -corner $corner $tile_flow_views_dir/tile_$corner_name($corner).lib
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

set block [ord::get_db_block]
set tiles {u_tile_sw u_tile_se u_tile_nw u_tile_ne}
buffer_bare_inputs $port_buffer_cell

set tie_library [get_name [get_property [lindex [get_lib_cells $tie_cell] 0] library]]
foreach port {HI LO} {
  repair_tie_fanout $tie_library/$tie_cell/$port
}

# GLOBAL PLACEMENT
# Tiles and SRAMs stay where the floorplan put them.
set_placement_padding -masters $tie_cell -left $tie_padding_sites -right $tie_padding_sites
global_placement {*}$global_placement_options(sector) -density $place_density(sector)

# SRAM PORT REGISTERS
# The registers that drive the SRAMs' port 0 move next to the golden scrub, together with the gates
# in front of their D pins that feed nothing else. The placer had put them beside the SRAM pins at
# the far west, pulled by the loader, so the scrub's decode reached them through 2 ns of wire buffers
# around the check SRAM (-1.38 ns into golden_wdata[68], R46). From there their outputs have most of
# the next cycle to reach the SRAMs (9.7 ns to spare in R46).
set sram_port_registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_control\.(golden_(wdata|addr|write)|check0_(wdata|addr|write))(\\\[|_reg)} [$inst getName]]} {
    lappend sram_port_registers $inst
  }
}
set scrub_y 0
set scrub_count 0
foreach inst [$block getInsts] {
  if {[string match u_control.u_golden_scrub.* [$inst getName]]} {
    set scrub_y [expr {$scrub_y + [lindex [$inst getLocation] 1]}]
    incr scrub_count
  }
}
if {!$scrub_count || ![llength $sram_port_registers]} {
  error "no golden scrub cells or no SRAM port registers found"
}
set scrub_y [expr {$scrub_y / $scrub_count}]

set cones {}
foreach register $sram_port_registers {
  set cone [list $register]
  set frontier [list $register]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} continue
        set driver ""
        foreach pin [$net getITerms] {
          if {[$pin isOutputSignal]} {
            set driver [$pin getInst]
          }
        }
        if {$driver eq "" || $driver in $cone || [[$driver getMaster] isBlock]} continue
        if {[regexp {sdfxtp|dfxtp|dlxtp|dlclkp|conb} [[$driver getMaster] getName]]} continue
        set exclusive 1
        foreach pin [$net getITerms] {
          if {[$pin isInputSignal] && [$pin getInst] ni $cone} {
            set exclusive 0
          }
        }
        if {$exclusive} {
          lappend cone $driver
          lappend next $driver
        }
      }
    }
    set frontier $next
  }
  lappend cones $cone
}

# The slots lie in the empty east part of the logic band, just past the placed logic. Around the
# golden scrub's centre (R47) they sat among the scrub's own cells, and the detailed router met
# 2,807 markers there after four iterations where R46 had 444. The logic band is the height between
# the east golden SRAMs, and the placed logic ends where 98% of the other cells in it lie to the west.
set band_bottom [[[$block findInst u_control.u_golden_ne.u_sram] getBBox] yMax]
set band_top [[[$block findInst u_control.u_golden_se.u_sram] getBBox] yMin]
set band_west [[[$block findInst u_control.u_golden_se.u_sram] getBBox] xMin]
set moved_cells [dict create]
foreach inst [concat {*}$cones] {
  dict set moved_cells $inst 1
}
set band_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [dict exists $moved_cells $inst]} continue
  lassign [$inst getLocation] x y
  if {$x >= $band_west && $y > $band_bottom && $y < $band_top} {
    lappend band_x $x
  }
}
set band_x [lsort -integer $band_x]
set logic_east [lindex $band_x [expr {int(0.98 * ([llength $band_x] - 1))}]]

# Each register and its gates take one slot of about 11 x 11 um, so that legalization keeps them
# together (single cells put registers up to 260 um from their gates, R47). The slots form a block
# three times as tall as wide, centred on the scrub's height, so that no slot is far from the scrub.
# The cones fill it in rows by the height of their gates and then by x, as the placer left them, so
# that their wires to the scrub keep their order.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pitch_x [expr {24 * $site_width}]
set pitch_y [expr {4 * $site_height}]
set columns [expr {int(ceil(sqrt([llength $cones] / 3.0)))}]
set rows [expr {int(ceil([llength $cones] / double($columns)))}]
set block_west [expr {$logic_east + $pitch_x}]
set block_south [expr {$scrub_y - $rows * $pitch_y / 2}]
set block_south [expr {max($band_bottom + 4 * $pitch_y, min($block_south, $band_top - ($rows + 4) * $pitch_y))}]
if {$block_west + ($columns + 2) * $pitch_x > [[$block getCoreArea] xMax]} {
  error "the SRAM port register slots do not fit east of the placed logic"
}

proc cone_centre {cone} {
  set gates [expr {[llength $cone] > 1 ? [lrange $cone 1 end] : $cone}]
  set sum_x 0
  set sum_y 0
  foreach inst $gates {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $gates]}] [expr {$sum_y / [llength $gates]}]]
}
set by_height {}
foreach cone $cones {
  lappend by_height [list {*}[cone_centre $cone] $cone]
}
set by_height [lsort -integer -index 1 $by_height]

# Each register is an sdfxtp_4, since from here it drives several hundred microns to the SRAMs. As
# sdfxtp_1 such nets came out of routing at up to 2.6 ns of slew (R47).
set strong_register [[ord::get_db] findMaster sky130_fd_sc_hd__sdfxtp_4]
set moved 0
for {set row 0} {$row < $rows} {incr row} {
  set in_row [lsort -integer -index 0 [lrange $by_height [expr {$row * $columns}] [expr {($row + 1) * $columns - 1}]]]
  set column 0
  foreach entry $in_row {
    set x [expr {$block_west + $column * $pitch_x}]
    set y [expr {$block_south + $row * $pitch_y}]
    set cone [lindex $entry 2]
    foreach inst $cone {
      $inst setLocation $x $y
      incr moved
    }
    [lindex $cone 0] swapMaster $strong_register
    incr column
  }
}
puts [format "SRAM port registers: %d as sdfxtp_4, moved with their input gates (%d cells) to %d x %d slots from %.1f %.1f um; placed logic ends at x %.1f um" \
  [llength $sram_port_registers] $moved $columns $rows [expr {$block_west / 1000.0}] [expr {$block_south / 1000.0}] [expr {$logic_east / 1000.0}]]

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
