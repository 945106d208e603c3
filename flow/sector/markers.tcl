source [file join [file dirname [info script]] .. settings.tcl]
source $root_dir/flow/checks.tcl
source $root_dir/flow/reroute.tcl
set_thread_count 8

read_db $build_dir/6_clean.odb
set_routing_layers -signal $sector_routing_layers -clock $sector_clock_layers
set block [ord::get_db_block]

# MARKERS LEFT BY THE CLEAN STAGE
# The clean stage takes the diodes off nets whose markers outlast its antenna rounds, but its router
# keeps the pins of the removed diodes from its earlier routes and ended R48 with 58 markers on two
# such nets. Routed again in a session of their own they came out clean. Nets named in the clean
# stage's report lose their wires and are routed here.
set input [open $report_dir/6_clean_drc.rpt]
set text [read $input]
close $input
set names [dict create]
set sources 0
foreach line [split $text \n] {
  if {[regexp {^\s*srcs:(.*)$} $line -> items]} {
    incr sources
    foreach item [regexp -all -inline {\S+} $items] {
      if {[regexp {^net:(.+)$} $item -> name] && $name ni {VDD VSS}} {
        dict set names $name 1
      }
    }
  }
}
if {$sources != [regexp -all -line {^\s*violation type:} $text]} {
  error "markers: a marker of the clean stage's report names no source"
}
puts "markers: [count_markers $report_dir/6_clean_drc.rpt] from the clean stage on [dict size $names] nets"

if {[dict size $names]} {
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "markers: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# UNROUTED NETS
# A net that the clean stage's clock rounds add has no guide, and its router left one unrouted in
# R48. The global router gives a guide to every net without wires and leaves the routed ones as they
# are, which took a second on R48.
puts "markers: [unrouted_nets] unrouted nets"
foreach {layer adjustment} $sector_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_iterations 30
detailed_route -output_drc $report_dir/6_markers_drc.rpt -droute_end_iter 20 -verbose 1
set unrouted [unrouted_nets]
puts "markers: [count_markers $report_dir/6_markers_drc.rpt] left, $unrouted unrouted nets"
if {$unrouted} {
  error "markers: $unrouted nets are left unrouted"
}
puts "markers: [check_antennas -report_file $report_dir/6_markers_antennas.rpt] antenna nets"
write_db $build_dir/6_markers.odb
