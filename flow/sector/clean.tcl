source [file join [file dirname [info script]] .. settings.tcl]
source $root_dir/flow/checks.tcl
source $root_dir/flow/reroute.tcl
source $root_dir/flow/legalize.tcl
set_thread_count 4

# SETTINGS OF THIS STAGE
# A bound on each of the stage's routes. Its markers are few, and past 20 iterations of a minute each
# the router went on with five shorts without end (R42).
set sector_clean_route_iterations 20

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
puts "clean: [check_antennas -report_file $report_dir/6_clean_antennas.rpt] antenna nets, [llength $markers] markers"
write_db $build_dir/6_clean.odb
