source [file join [file dirname [info script]] .. settings.tcl]
source $root_dir/flow/checks.tcl
source $root_dir/flow/reroute.tcl
source $root_dir/flow/legalize.tcl
set_thread_count 8

# SETTINGS OF THIS STAGE
# A bound on each of the stage's routes. Its markers are few, and past 20 iterations of a minute each
# the router went on with five shorts without end (R42).
set sector_clean_route_iterations 20
# Rounds of the clock balance: a round that adds a pad needs one more to size it (R50).
set sector_clean_clock_rounds 5

read_db $build_dir/6_route.odb
set_routing_layers -signal $sector_routing_layers -clock $sector_clock_layers
file mkdir $report_dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The markers of a detailed router's report, each as its signal nets and its box in um. A report
# whose markers cannot all be read stops the stage.
proc read_markers {report} {
  set markers {}
  if {![file exists $report]} {
    return $markers
  }
  set input [open $report]
  set text [read $input]
  close $input
  set nets {}
  foreach line [split $text \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set nets {}
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
          lappend nets $name
        }
      }
    } elseif {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} \
                 $line -> x0 y0 x1 y1 layer]} {
      lappend markers [list $nets [list $x0 $y0 $x1 $y1] $layer]
    }
  }
  set expected [regexp -all -line {^\s*violation type:} $text]
  if {[llength $markers] != $expected} {
    error "clean: read [llength $markers] of $expected markers in $report"
  }
  return $markers
}

# Signal nets named in the markers, and in the second round also every signal net whose pins span
# a box within reach of a marker.
proc marker_nets {markers reach} {
  global block dbu
  set names [dict create]
  foreach marker $markers {
    foreach name [lindex $marker 0] {
      dict set names $name 1
    }
  }
  if {$reach > 0} {
    set boxes [lmap marker $markers {
      lassign [lindex $marker 1] x0 y0 x1 y1
      list [expr {round(($x0 - $reach) * $dbu)}] [expr {round(($y0 - $reach) * $dbu)}] \
           [expr {round(($x1 + $reach) * $dbu)}] [expr {round(($y1 + $reach) * $dbu)}]
    }]
    foreach net [$block getNets] {
      if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
      set pins [lmap iterm [$net getITerms] {$iterm getBBox}]
      if {[llength $pins] == 0} continue
      set xs [concat {*}[lmap pin $pins {list [$pin xMin] [$pin xMax]}]]
      set ys [concat {*}[lmap pin $pins {list [$pin yMin] [$pin yMax]}]]
      set area [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                     [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[lindex $area 0] <= $x1 && [lindex $area 2] >= $x0 && [lindex $area 1] <= $y1 && [lindex $area 3] >= $y0} {
          dict set names [$net getName] 1
          break
        }
      }
    }
  }
  return [dict keys $names]
}

# ROUTER MARKERS
# The detailed route can end with a few markers, such as a met5 wire across a supply strap above a
# tile corner (R41, R42). Their nets lose their wires and are routed again on their own global-route
# guides while every other wire stays. A second round also frees the nets whose pins span a box
# within 10 um of a marker, so that the router has room to move them. Returns the markers left.
proc reroute_markers {markers label} {
  global block report_dir sector_clean_route_iterations
  foreach {round reach} {1 0 2 10} {
    if {[llength $markers] == 0} break
    foreach marker $markers {
      puts "clean: marker on [lindex $marker 2] at [lindex $marker 1], nets [lindex $marker 0]"
    }
    set names [marker_nets $markers $reach]
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "clean: $label, marker round $round routes [llength $names] nets again"
    detailed_route -output_drc $report_dir/6_clean_drc.rpt -droute_end_iter $sector_clean_route_iterations -verbose 1
    set markers [read_markers $report_dir/6_clean_drc.rpt]
    puts "clean: $label, marker round $round leaves [llength $markers] markers and [unrouted_nets] unrouted nets"
  }
  return $markers
}

# The route stage's markers go first. An antenna round that began with them left the router working
# on five met5 shorts for over 25 iterations of a minute each, with the diode nets long since routed
# (R42).
set markers [reroute_markers [read_markers $report_dir/6_route_drc.rpt] "route stage"]

# ANTENNAS
# Diodes go in on the routed wires, and the detailed router routes only the nets that they join,
# on their own guides. Rounds that began with a fresh global route rerouted the whole sector and
# left shorts at the tile corners (R39). Rounds stop when no antenna net is left or the count no
# longer falls, and the markers that a round leaves are routed again before the next.
set antenna_nets [check_antennas -report_file $report_dir/6_clean_antennas.rpt]
puts "clean: $antenna_nets antenna nets after the route stage"
for {set round 1} {$round <= $sector_clean_antenna_rounds && $antenna_nets > 0} {incr round} {
  set state [snapshot]
  renumber_diodes
  repair_antennas $sector_diode_cell -iterations 1 -ratio_margin $sector_antenna_ratio_margin
  legalize_changed $state
  check_supplies

  detailed_route -output_drc $report_dir/6_clean_drc.rpt -droute_end_iter $sector_clean_route_iterations -verbose 1
  set markers [read_markers $report_dir/6_clean_drc.rpt]
  set previous $antenna_nets
  set antenna_nets [check_antennas -report_file $report_dir/6_clean_antennas.rpt]
  puts "clean: antenna round $round adds [expr {[llength [$block getInsts]] - [dict size [lindex $state 0]]}] diodes\
    and leaves $antenna_nets antenna nets, [llength $markers] markers and [unrouted_nets] unrouted nets"
  set markers [reroute_markers $markers "antenna round $round"]
  if {$antenna_nets >= $previous} break
}

# DIODES THAT BLOCK A ROUTE
# A net whose markers outlast the rounds loses its diodes and is routed again. In R48 two corridor
# nets into u_tile_sw's pin band carried about 30 diodes each, legalized up the west ring beside the
# tile, and the router crossed the tile on met4 and met5 to reach them (58 markers). Such a net is
# left over the antenna ratio, and the antenna report lists it.
if {[llength $markers]} {
  set names [marker_nets $markers 0]
  set removed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq $sector_diode_cell} {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "clean: $removed diodes taken off [llength $names] nets with markers"
  detailed_route -output_drc $report_dir/6_clean_drc.rpt -droute_end_iter $sector_clean_route_iterations -verbose 1
  set markers [read_markers $report_dir/6_clean_drc.rpt]
  puts "clean: [llength $markers] markers and [unrouted_nets] unrouted nets after the diodes came off"
}

# CLOCK BALANCE ON ROUTED WIRES
# Balanced on global routes to 0.027 ns, the tiles' clock pins came out 0.166 ns apart at ss once
# routed and extracted, and flat timing put the tiles' registers 0.154 ns apart where 0.1 ns is
# allowed (R46). So the branches are balanced again on the extracted wires, towards a common target:
# each branch's pads take the size that brings it closest, and a branch still more than half a pad
# off takes a new pad in front of its head, so that the pad drives the head alone and becomes the
# branch's new head. A tile's clock pin thus stays behind the branch's last clkbuf_16: its insertion
# delay, from the tile's views, holds only for the slew of that driver, and a clkbuf_4 pad put
# behind u_tile_sw's last buffer in R50 made its registers 0.18 ns later in flat timing than the
# balance had it. Sizing keeps every net, so the extracted parasitics hold for the size trials. A
# new pad changes the nets around it, whose parasitics the timer then drops, so its delay is known
# only once it is routed and extracted: it is sized in the next round. In R50 a pad that the trial
# put 0.002 ns from the target came out 0.63 ns late once routed, since legalization had moved it
# 54 um from its head among the corridor's cells. Only the nets of new and resized pads are routed
# again. On R46's database two rounds took the spread from 0.153 to 0.071 ns at ss (0.030 ns at ff).
define_corners ss ff
foreach corner {ss ff} {
  read_liberty -corner $corner $cell_lib($corner)
  read_liberty -corner $corner $tile_flow_views_dir/tile_$corner_name($corner).lib
  foreach cell $sram_cells {
    read_liberty -corner $corner $build_dir/sram/$cell.lib
  }
}
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
source $root_dir/flow/sector/clock_branches.tcl
foreach {layer adjustment} $sector_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The extraction runs in a session of its own on a copy of the database. Run here, it re-encodes
# the routed wires, and the detailed router then refused wires off the SRAM pins as non-orthogonal
# (DRT-1010).
proc extract_routed {corners} {
  global build_dir sector_extraction_rules
  write_db $build_dir/6_clean_clock.odb
  set script $build_dir/6_clean_extract.tcl
  set output [open $script w]
  puts $output "read_db $build_dir/6_clean_clock.odb"
  foreach corner $corners {
    puts $output "define_process_corner -ext_model_index 0 $corner"
    puts $output "extract_parasitics -ext_model_file $sector_extraction_rules($corner)"
    puts $output "write_spef $build_dir/6_clean_$corner.spef"
  }
  close $output
  exec openroad -no_init -exit $script >@ stdout 2>@ stderr
  foreach corner $corners {
    read_spef -corner $corner $build_dir/6_clean_$corner.spef
  }
}

# A vertex has arrivals only once the timer has run, which the mean arrival makes it do.
proc tile_arrivals {corner} {
  global tile_clock_insertion
  mean_clock_arrival clk $corner
  set arrivals [dict create]
  foreach tile {u_tile_ne u_tile_nw u_tile_se u_tile_sw} {
    set vertex [lindex [[sta::find_pin $tile/clk] vertices] 0]
    set time [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] clk $corner]]
    dict set arrivals $tile [expr {$time + $tile_clock_insertion($corner)}]
  }
  return $arrivals
}

proc report_tile_arrivals {corner label} {
  set arrivals [tile_arrivals $corner]
  set times [dict values $arrivals]
  puts [format "clean: tile clock arrivals at %s %s: %s, spread %.3f ns" $corner $label \
    [join [lmap {tile time} $arrivals {format "%s %.3f" $tile $time}] ", "] \
    [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
}

# The branches are measured only with every net routed, since a net without wires extracts as none.
# Nets left without wires get guides and one more detailed route; any still unrouted stop the stage.
proc require_routed {label} {
  global report_dir sector_clean_route_iterations
  set unrouted [unrouted_nets]
  if {$unrouted} {
    puts "clean: $unrouted nets without wires after $label are routed again"
    global_route -allow_congestion -congestion_iterations 30
    detailed_route -output_drc $report_dir/6_clean_drc.rpt -droute_end_iter $sector_clean_route_iterations -verbose 1
    set unrouted [unrouted_nets]
  }
  if {$unrouted} {
    error "clean: $unrouted nets are left unrouted after $label"
  }
}

# The target of a round: the latest of the tiles' earliest arrivals, each found by giving its
# branch's pads, one after another, the size that makes the tile earliest. Aimed at the latest
# arrival, as until R50, the rounds could only add delay, and a branch that a new pad made late
# pulled the others after it (0.5 ns in three rounds).
proc balance_target {branches} {
  global sector_clock_pads
  set earliest {}
  dict for {branch entry} $branches {
    if {$branch eq "control"} continue
    set pads [lsearch -all -inline [lindex $entry 1] clk_pad_*]
    set masters [lmap pad $pads {get_lib_cells -of_objects [get_cells $pad]}]
    set time [dict get [tile_arrivals ss] $branch]
    foreach pad $pads master $masters {
      set best $master
      foreach cell $sector_clock_pads {
        replace_cell $pad [lindex [get_lib_cells */$cell] 0]
        set trial [dict get [tile_arrivals ss] $branch]
        if {$trial < $time} {
          set time $trial
          set best [lindex [get_lib_cells */$cell] 0]
        }
      }
      replace_cell $pad $best
    }
    lappend earliest $time
    foreach pad $pads master $masters {
      replace_cell $pad $master
    }
  }
  return [tcl::mathfunc::max {*}$earliest]
}

require_routed "the antenna rounds"
extract_routed ss
report_tile_arrivals ss "routed"
for {set round 1} {$round <= $sector_clean_clock_rounds} {incr round} {
  set arrivals [tile_arrivals ss]
  set target [balance_target [clock_branches]]
  puts [format "clean: clock round %d aims at %.3f ns, the latest of the branches' earliest" $round $target]
  set state [snapshot]
  set resized {}
  dict for {branch entry} [clock_branches] {
    if {$branch eq "control"} continue
    set buffers [lindex $entry 1]
    set error [expr {abs($target - [dict get $arrivals $branch])}]
    foreach buffer $buffers {
      if {$error <= $sector_clock_tolerance} break
      if {![string match clk_pad_* $buffer]} continue
      set original [get_name [get_lib_cells -of_objects [get_cells $buffer]]]
      set best $original
      foreach cell $sector_clock_pads {
        replace_cell $buffer [lindex [get_lib_cells */$cell] 0]
        set trial [expr {abs($target - [dict get [tile_arrivals ss] $branch])}]
        if {$trial < $error} {
          set best $cell
          set error $trial
        }
      }
      replace_cell $buffer [lindex [get_lib_cells */$best] 0]
      if {$best ne $original} {
        [$block findInst $buffer] setPlacementStatus PLACED
        lappend resized $buffer
      }
    }
    set added ""
    if {$error > $sector_clock_pad_delay / 2} {
      set head [lindex $buffers 0]
      set head_net [get_full_name [get_nets -of_objects [get_pins $head/A]]]
      set point [centre [[$block findInst $head] getBBox]]
      set pad [lindex [add_buffer $head_net [get_pins $head/A] [lindex $sector_clock_pads 0] $point \
        clk_pad_[llength [get_cells -quiet clk_pad_*]]] 0]
      lappend resized $pad
      set added ", takes a pad"
    }
    puts [format "clean: %s %.3f ns from the target once sized%s" $branch $error $added]
  }
  puts "clean: clock round $round adds or resizes [llength [lsort -unique $resized]] pads"
  if {![llength $resized]} break

  # The route stage fixed the tree's cells in place, and the resized pads are fixed again once
  # legalized.
  legalize_changed $state
  foreach buffer [lsort -unique $resized] {
    [$block findInst $buffer] setPlacementStatus FIRM
  }
  # A new pad's output net has no global-route guide, and the detailed router left it unrouted:
  # extracted without a wire, the branch read 0.45 ns early, and u_tile_se came out that late once the
  # ECO stage routed the net (R48). The global router gives guides to the nets without wires and
  # leaves the routed ones as they are. Markers left on other nets are not worked here: the ECO stage
  # routes every net that the stage's last report names again.
  puts "clean: clock round $round routes [unwire_changed $state] nets again"
  global_route -allow_congestion -congestion_iterations 30
  detailed_route -output_drc $report_dir/6_clean_drc.rpt -droute_end_iter $sector_clean_route_iterations -verbose 1
  require_routed "clock round $round"
  extract_routed ss
  report_tile_arrivals ss "after clock round $round"
}
extract_routed ff
report_tile_arrivals ff "at the end"

puts "clean: [check_antennas -report_file $report_dir/6_clean_antennas.rpt] antenna nets, [count_markers $report_dir/6_clean_drc.rpt] markers"
write_db $build_dir/6_clean.odb
