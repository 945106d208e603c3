source [file join [file dirname [info script]] .. settings.tcl]
source $root_dir/flow/checks.tcl
set_thread_count 4

read_db $build_dir/4_place.odb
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
set_routing_layers -signal $sector_routing_layers -clock $sector_clock_layers
foreach pattern $dont_use_cells {
  set_dont_use [get_lib_cells */$pattern]
}

source $root_dir/flow/sector/clock_branches.tcl

# CLOCK SINKS
# The tree builder puts SRAMs and tiles on a macro tree of its own, which it clocks well ahead of the
# registers. The SRAM clock pins come off the net here and join the register tree's leaves once it is
# built, and each tile pin gets a branch of its own.
set sram_clock_pins {}
set tiles {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "tile"} {
    lappend tiles [$inst getName]
  } elseif {$master in $sram_cells} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getName] eq "clk"} {
        lappend sram_clock_pins $iterm
        $iterm disconnect
      }
    }
  }
}
set tiles [lsort $tiles]
puts "clock sinks: [llength $tiles] tiles, [llength $sram_clock_pins] SRAM clock pins"

# JUNCTION
# The trunk ends at the foot of the vertical channel, where corridor B meets the tile array. The
# north branch continues up that channel to the crossing of the channels and turns along the
# horizontal one, the south branches turn along the top of the strip.
set south_west [[$block findInst u_tile_sw] getBBox]
set south_east [[$block findInst u_tile_se] getBBox]
set north_west [[$block findInst u_tile_nw] getBBox]
set channel_x [um [expr {([$south_west xMax] + [$south_east xMin]) / 2}]]
set strip_top [um [$south_west yMin]]
set crossing_y [um [expr {([$south_west yMax] + [$north_west yMin]) / 2}]]
set junction [list $channel_x [expr {$strip_top - 4.0}]]
set root [centre [[$block findBTerm clk] getBBox]]
puts [format "clock root %.2f %.2f, junction %.2f %.2f" {*}$root {*}$junction]

# Buffers go along a path of straight legs, one every sector_clock_spacing and one at the end, so
# that no leg of wire is longer than that.
proc path_points {points} {
  global sector_clock_spacing
  set result {}
  set carried 0.0
  foreach start [lrange $points 0 end-1] end [lrange $points 1 end] {
    lassign $start x1 y1
    lassign $end x2 y2
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    set along [expr {$sector_clock_spacing - $carried}]
    while {$along < $length} {
      set fraction [expr {$along / $length}]
      lappend result [list [expr {$x1 + $fraction * ($x2 - $x1)}] [expr {$y1 + $fraction * ($y2 - $y1)}]]
      set along [expr {$along + $sector_clock_spacing}]
    }
    set carried [expr {$length - ($along - $sector_clock_spacing)}]
  }
  lappend result [lindex $points end]
  return $result
}

# TRUNK
set trunk_points [concat [list [list [lindex $root 0] 4.0]] \
  [path_points [list [list [lindex $root 0] 4.0] [list [lindex $root 0] [lindex $junction 1]] $junction]]]
set net clk
set index 0
foreach point $trunk_points {
  lassign [add_buffer $net {} $sector_clock_buffer $point clk_trunk_$index] buffer net
  incr index
}
set junction_net $net
puts "trunk: $index buffers, ending on $junction_net"

# CONTROL TAP
# The tree builder skips a net that a clock buffer already drives, so the tap is a plain buffer.
set register_pins {}
foreach iterm [[$block findNet $junction_net] getITerms] {
  if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
    lappend register_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
lassign [add_buffer $junction_net $register_pins $sector_clock_tap $junction clk_control] control_tap control_net
puts "control tap: [llength $register_pins] registers on $control_net"

# NORTH LEG
# The two north branches share one leg up the vertical channel, driven from its foot and ending at
# the branches' heads at the crossing. The channel's met4 tracks are few and the signals going north
# fill most of them: in R32 the north-east branch found no track beside the north-west one and was
# routed around u_tile_se, 1880 um for a leg of 715 um, and arrived 0.3 ns late.
set north_tiles {}
set south_tiles {}
foreach tile $tiles {
  lassign [centre [[[$block findInst $tile] findITerm clk] getBBox]] pin_x pin_y
  if {$pin_y < $crossing_y} {
    lappend south_tiles $tile
  } else {
    lappend north_tiles $tile
  }
}
set crossing [list $channel_x $crossing_y]
lassign [add_buffer $junction_net [lmap tile $north_tiles {get_pins $tile/clk}] $sector_clock_buffer $junction \
  clk_north] north_buffer north_net
puts "north leg: $north_buffer drives $north_net"

# TILE BRANCHES
# Each branch starts with a buffer at its junction, the south ones at the trunk's end and the north
# ones at the crossing.
foreach tile $tiles {
  lassign [centre [[[$block findInst $tile] findITerm clk] getBBox]] pin_x pin_y
  if {$tile in $south_tiles} {
    set start $junction
    set net $junction_net
  } else {
    set start $crossing
    set net $north_net
  }
  set points [list $start [list $pin_x [lindex $start 1]] [list $pin_x [expr {$pin_y - 3.0}]]]
  set index 0
  foreach point [concat [list $start] [path_points $points]] {
    lassign [add_buffer $net [get_pins $tile/clk] $sector_clock_buffer $point clk_${tile}_$index] buffer net
    incr index
  }
  puts "branch $tile: $index buffers"
}

# REGISTER TREE
clock_tree_synthesis -clk_nets $control_net -root_buf $sector_clock_buffer -buf_list $sector_clock_buffers \
  -sink_clustering_enable -apply_ndr none -dont_use_dummy_load

# MACRO SIGHT
# Two points see each other when one of the two L-shaped routes between them passes no macro. A leg
# along a macro's edge does not count as crossing it.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}

proc leg_crosses {x1 y1 x2 y2} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box left bottom right top
    if {min($x1, $x2) < $right && max($x1, $x2) > $left && min($y1, $y2) < $top && max($y1, $y2) > $bottom} {
      return 1
    }
  }
  return 0
}

proc in_sight {from to} {
  lassign $from x1 y1
  lassign $to x2 y2
  expr {!([leg_crosses $x1 $y1 $x2 $y1] || [leg_crosses $x2 $y1 $x2 $y2]) ||
        !([leg_crosses $x1 $y1 $x1 $y2] || [leg_crosses $x1 $y2 $x2 $y2])}
}

# A copy of a leaf buffer hangs on the same parent net, so its loads keep the depth of the tree.
proc copy_leaf_buffer {buffer loads location name} {
  global block
  set copy [odb::dbInst_create $block [$buffer getMaster] $name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$copy findITerm A] connect [[$buffer findITerm A] getNet]
  [$copy findITerm X] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  lassign $location x y
  $copy setLocation [dbu $x] [dbu $y]
  $copy setPlacementStatus PLACED
  return $copy
}

# LEAF SPLIT
# A leaf whose registers lie on both sides of a macro routes its wire around the macro, hundreds of
# microns of clock on one net. The registers of such a leaf are grouped by sight, the group nearest
# the buffer stays, and every other group gets a copy of the buffer at its centre.
set leaf_buffers {}
set branch_registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sector_clock_buffers} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || ![string match clknet_* [$net getName]]} continue
  set loads {}
  set branch 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] getName] in $sector_clock_buffers} {
      set branch 1
    } else {
      lappend loads $iterm
    }
  }
  if {$branch} {
    lappend branch_registers {*}$loads
  } elseif {[llength $loads]} {
    lappend leaf_buffers [list $inst $loads]
  }
}

set leaves [lmap entry $leaf_buffers {lindex $entry 0}]
set copies 0
foreach entry $leaf_buffers {
  lassign $entry buffer loads
  set points [lmap iterm $loads {centre [$iterm getBBox]}]
  set count [llength $loads]
  for {set i 0} {$i < $count} {incr i} {
    set group($i) $i
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {[in_sight [lindex $points $i] [lindex $points $j]]} {
        set from $group($j)
        for {set k 0} {$k < $count} {incr k} {
          if {$group($k) == $from} {
            set group($k) $group($i)
          }
        }
      }
    }
  }
  set groups [lsort -unique [lmap i [lsort -integer [array names group]] {set group($i)}]]
  if {[llength $groups] > 1} {
    set origin [centre [$buffer getBBox]]
    set nearest 1e9
    set kept $group(0)
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $points $i] x y
      set distance [expr {abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1])}]
      if {[in_sight $origin [lindex $points $i]] && $distance < $nearest} {
        set nearest $distance
        set kept $group($i)
      }
    }
    foreach id $groups {
      if {$id == $kept} continue
      set members {}
      set sum_x 0.0
      set sum_y 0.0
      for {set i 0} {$i < $count} {incr i} {
        if {$group($i) == $id} {
          lappend members [lindex $loads $i]
          set sum_x [expr {$sum_x + [lindex $points $i 0]}]
          set sum_y [expr {$sum_y + [lindex $points $i 1]}]
        }
      }
      set centroid [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
      lappend leaves [copy_leaf_buffer $buffer $members $centroid clk_split_$copies]
      incr copies
    }
  }
  array unset group
}
puts "leaf split: [llength $leaf_buffers] leaves, $copies copies"

# BRANCH REGISTERS
# The tree builder hangs a few registers straight on a branch net, where they see its long wire and
# are clocked a level early. Each moves to a copy of the nearest leaf buffer in sight, placed beside it.
foreach iterm $branch_registers {
  set point [centre [$iterm getBBox]]
  set nearest 1e9
  foreach leaf $leaves {
    set origin [centre [$leaf getBBox]]
    set distance [expr {abs([lindex $origin 0] - [lindex $point 0]) + abs([lindex $origin 1] - [lindex $point 1])}]
    if {$distance < $nearest && [in_sight $origin $point]} {
      set nearest $distance
      set source $leaf
    }
  }
  lappend leaves [copy_leaf_buffer $source [list $iterm] $point clk_split_$copies]
  incr copies
}
puts "branch registers: [llength $branch_registers] moved to leaf copies"

# SRAM CLOCKS
# Each SRAM clock pin gets a copy of the nearest leaf buffer that can see it, placed just outside the
# halo in front of the pin, so the SRAM is clocked with the registers and its wire loads no leaf.
set index 0
foreach iterm $sram_clock_pins {
  lassign [centre [$iterm getBBox]] x y
  set box [[$iterm getInst] getBBox]
  set reach [expr {$sram_halo + 2.0}]
  set faces [list \
    [expr {abs($x - [um [$box xMin]])}] [list [expr {[um [$box xMin]] - $reach}] $y] \
    [expr {abs($x - [um [$box xMax]])}] [list [expr {[um [$box xMax]] + $reach}] $y] \
    [expr {abs($y - [um [$box yMin]])}] [list $x [expr {[um [$box yMin]] - $reach}]] \
    [expr {abs($y - [um [$box yMax]])}] [list $x [expr {[um [$box yMax]] + $reach}]]]
  set front [lindex [lsort -real -index 0 [lmap {gap point} $faces {list $gap $point}]] 0 1]
  set nearest 1e9
  foreach leaf $leaves {
    set origin [centre [$leaf getBBox]]
    set distance [expr {abs([lindex $origin 0] - [lindex $front 0]) + abs([lindex $origin 1] - [lindex $front 1])}]
    if {$distance < $nearest && [in_sight $origin $front]} {
      set nearest $distance
      set source $leaf
    }
  }
  set copy [copy_leaf_buffer $source {} $front clk_sram_$index]
  $iterm connect [[$copy findITerm X] getNet]
  incr index
  puts [format "%s/%s on a copy of %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$source getName] $nearest]
}

set_placement_padding -masters $tie_cell -left $tie_padding_sites -right $tie_padding_sites
detailed_placement

# BALANCE
# A tile's registers are clocked tile_clock_insertion after its pin, so each tile branch must reach
# its pin that much ahead of the control registers' mean arrival. Branches that arrive early get
# clock buffers at their head. The route stage balances them again on the global routes.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
report_arrivals placement "before balancing (tiles with their insertion delay)"
balance_branches placement
report_arrivals placement "after balancing"

# PORT BUDGETS
# The SDC is read again now that the tree is built, so the port delays count from the mean arrival.
read_constraints $sdc_file
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_repair_margin -max_utilization $sector_repair_utilization
repair_timing -hold -hold_margin $sector_hold_margin -max_utilization $sector_repair_utilization

set_placement_padding -masters $tie_cell -left $tie_padding_sites -right $tie_padding_sites
detailed_placement
check_placement -verbose
check_supplies

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_clock_latency -include_internal_latency
write_db $build_dir/5_cts.odb
