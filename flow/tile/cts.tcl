source [file join [file dirname [info script]] .. settings.tcl]
source $root_dir/flow/checks.tcl
source $root_dir/flow/loops.tcl
set_thread_count 4

read_db $build_dir/4_place.odb
define_corners ss ff tt
foreach corner {ss ff tt} {
  read_liberty -corner $corner $cell_lib($corner)
}
read_constraints $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $tile_routing_layers -clock $tile_clock_layers
foreach pattern $dont_use_cells {
  set_dont_use [get_lib_cells */$pattern]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK TREE
# The cluster gates and the configuration word gates sit on the root net beside the lane and port
# registers. The builder takes each gated subtree's insertion delay as the latency of its gate, which
# balances the latches, the cluster registers and the ungated registers roughly. Dummy loads are off
# because the builder finds no master for them with several corners loaded (CTS-0118). The tree gets
# no wide-spacing rule, since the global router would spend dozens of passes taking it off the clock
# nets again one by one in this congested block.
clock_tree_synthesis -root_buf $tile_clock_root_buffer -buf_list $tile_clock_buffers \
  -sink_clustering_enable -sink_clustering_size $tile_clock_cluster_size \
  -sink_clustering_max_diameter $tile_clock_cluster_diameter -dont_use_dummy_load -apply_ndr none

# A copy of a leaf buffer hangs on the same parent net, so its registers keep the depth of the tree.
proc copy_leaf_buffer {buffer loads x y name} {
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
  $copy setLocation [expr {round($x)}] [expr {round($y)}]
  $copy setPlacementStatus PLACED
  return $copy
}

# Repair sizes some data buffers to clock buffers, so only the nets of the tree count.
set leaves {}
set branches {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $tile_clock_buffers} continue
  set net [[$inst findITerm X] getNet]
  if {[$net getSigType] ne "CLOCK"} continue
  set registers {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {$master in $tile_clock_buffers} {
      lappend buffers [$iterm getInst]
    } elseif {![string match *dlclkp* $master]} {
      lappend registers $iterm
    }
  }
  if {[llength $registers] && [llength $buffers]} {
    lappend branches [list $buffers $registers]
  } elseif {[llength $registers]} {
    lappend leaves [list $inst $registers]
  }
}

# LEAF SPLIT
# The builder clusters the sinks of a net only beyond 200 of them, so below a word or cluster gate a
# leaf is a quadrant of the gate's registers, some of them 230 um from the buffer. One such leaf
# reached 0.43 ns of slew at tt once routed (R27). The registers of a leaf are grouped from the
# outside in, each group within tile_clock_leaf_reach of its outermost register. The group nearest
# the buffer stays, and every other group gets a copy of the buffer at its centre.
set reach [expr {$tile_clock_leaf_reach * $dbu}]
set copies 0
foreach leaf $leaves {
  lassign $leaf buffer loads
  lassign [$buffer getLocation] buffer_x buffer_y
  set remaining {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend remaining [list $iterm $x $y [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]]
  }
  set groups {}
  while {[llength $remaining]} {
    set remaining [lsort -real -decreasing -index 3 $remaining]
    lassign [lindex $remaining 0] outer outer_x outer_y
    set group {}
    set rest {}
    foreach entry $remaining {
      lassign $entry iterm x y
      if {abs($x - $outer_x) + abs($y - $outer_y) <= $reach} {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    lappend groups $group
    set remaining $rest
  }
  foreach group [lrange $groups 0 end-1] {
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $group {
      set sum_x [expr {$sum_x + [lindex $entry 1]}]
      set sum_y [expr {$sum_y + [lindex $entry 2]}]
    }
    copy_leaf_buffer $buffer [lmap entry $group {lindex $entry 0}] \
      [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}] clk_split_$copies
    incr copies
  }
}
puts "leaf split: [llength $leaves] leaves, $copies copies"

# BRANCH REGISTERS
# The builder hangs a few registers straight on a branch net, where they are clocked a level early
# (0.42 ns at ss for u_config_port.read_word[0]_reg in a trial). Each moves to a copy of the
# nearest leaf buffer on that net, placed beside it.
set moved 0
foreach branch $branches {
  lassign $branch buffers registers
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set nearest ""
    foreach buffer $buffers {
      lassign [$buffer getLocation] buffer_x buffer_y
      set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set source $buffer
      }
    }
    copy_leaf_buffer $source [list $iterm] $x $y clk_branch_$moved
    incr moved
  }
}
puts "branch registers: $moved moved to leaf copies"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets

set_placement_padding -masters $tie_cell -left $tie_padding_sites -right $tie_padding_sites
detailed_placement

# GATE BALANCE
# The builder balances the gated subtrees coarsely: the registers of one gate arrived together, but
# gate against gate they spread from 0.29 ns early to 0.28 ns late at ss. Each gate whose registers
# are more than half a pad early against the mean of all registers gets a pad ahead of its clock pin.
# The pads move the mean a little, so this is done in a few rounds.
set gate_of {}
foreach inst [$block getInsts] {
  if {![string match *dlclkp* [[$inst getMaster] getName]]} continue
  set gate [string map {\\ {}} [$inst getName]]
  set waiting [list [[$inst findITerm GCLK] getNet]]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set output [[$iterm getInst] findITerm X]
      if {$output ne "NULL"} {
        lappend waiting [$output getNet]
      } else {
        dict set gate_of [string map {\\ {}} [[$iterm getInst] getName]] $gate
      }
    }
  }
}

set pads 0
for {set round 1} {$round <= $tile_clock_balance_rounds} {incr round} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] name pins means
  set mean [dict get $means ss]
  set offsets {}
  dict for {pin corners} $pins {
    set register [get_full_name [$pin instance]]
    if {[dict exists $gate_of $register]} {
      dict lappend offsets [dict get $gate_of $register] [expr {[dict get $corners ss] - $mean}]
    }
  }
  set padded 0
  dict for {gate times} $offsets {
    set offset [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    if {$offset > -$tile_clock_pad_delay / 2} continue
    set pin [get_pins $gate/CLK]
    set box [[$block findInst [string map {[ \\[ ] \\]} $gate]] getBBox]
    insert_buffer -load_pins $pin -buffer_cell $tile_clock_pad \
      -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
      -buffer_name clk_pad_$pads -net_name clk_pad_$pads
    incr pads
    incr padded
  }
  puts [format "gate balance round %d: mean arrival %.3f ns at ss, %d gates padded" $round [sta::time_sta_ui $mean] $padded]
  if {!$padded} break
  detailed_placement
}
puts "clock pads: $pads"

# PORT BUDGETS FROM THE TREE
# The SDC measures the mean clock arrival once the tree is built and counts every port delay from it.
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

# ELECTRICAL REPAIR
# The cut cells still drive their nets here, so those nets are repaired with the rest.
estimate_parasitics -placement
repair_design -slew_margin $tile_slew_margin -cap_margin $tile_cap_margin
detach_loop_cuts
estimate_parasitics -placement

proc report_slack {label} {
  set slow [sta::find_scene ss]
  set fast [sta::find_scene ff]
  puts [format "%s: setup ss WNS %.3f TNS %.3f, hold ff WNS %.3f TNS %.3f" $label \
    [sta::time_sta_ui [sta::worst_slack_scene $slow max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $fast min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]
}

port_register_skew "after the tree"
register_clock_slew "after the tree" tt $tile_clock_slew_limit
report_slack "after the tree"

# TIMING REPAIR
# A configuration latch that borrows time sits at zero slack, so any setup margin here would send
# repair after all 2,292 latches. The margin is left to the placement stage. Buffer removal and gate
# cloning stay off, as in placement.
repair_timing -setup -setup_margin $tile_tree_setup_margin -skip_buffer_removal -skip_gate_cloning \
  -max_utilization $max_repair_utilization
repair_timing -hold -hold_margin $tile_hold_margin -max_utilization $max_repair_utilization
report_slack "after repair"

set_placement_padding -masters $tie_cell -left $tie_padding_sites -right $tie_padding_sites
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_slack "after legalization"
port_register_skew "after legalization"
register_clock_slew "after legalization" tt $tile_clock_slew_limit

attach_loop_cuts
check_supplies
write_db $build_dir/5_cts.odb
