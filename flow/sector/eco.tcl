source [file join [file dirname [info script]] .. settings.tcl]
source $root_dir/flow/checks.tcl
source $root_dir/flow/reroute.tcl
source $root_dir/flow/legalize.tcl

# SETTINGS OF THIS STAGE
set sector_eco_hold_margin 0.1           ;# ns; 0.02 and 0.05 left fb_in_addr[14] and [15] 0.016 and 0.001 ns short at sign-off (R48)
set sector_eco_route_iterations 20
set_thread_count 8

read_db $build_dir/6_clean.odb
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
source $platform_dir/setRC.tcl
set_routing_layers -signal $sector_routing_layers -clock $sector_clock_layers
foreach pattern $dont_use_cells {
  set_dont_use [get_lib_cells */$pattern]
}
file mkdir $report_dir
set block [ord::get_db_block]

proc report_slack {label} {
  foreach {name scene side} {"setup ss" ss max "hold ff" ff min} {
    set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]
    puts [format "eco, %s, %s: WNS %.3f TNS %.3f" $label $name $worst $total]
  }
}

# MARKERS LEFT BY THE CLEAN STAGE
# The clean stage takes the diodes off nets whose markers outlast its antenna rounds, but its router
# keeps the pins of the removed diodes from its earlier routes and ended R48 with 58 markers on two
# such nets. Routed again in a session of their own they came out clean. Nets named in the clean
# stage's report lose their wires and are routed below.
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
  error "eco: a marker of the clean stage's report names no source"
}
puts "eco: [count_markers $report_dir/6_clean_drc.rpt] markers from the clean stage on [dict size $names] nets"
foreach name [dict keys $names] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# PARASITICS
# The routed wires are extracted with sign-off's rules, in a session of its own on a copy, since in
# the routing session the extraction rewrites the wires into segments that the detailed router then
# rejects (DRT-1010). The nets without wires get none and are timed as placed.
write_db $build_dir/6_eco_extract.odb
set script [open $build_dir/6_eco_extract.tcl w]
puts $script "read_db $build_dir/6_eco_extract.odb"
foreach corner {ss ff} {
  puts $script "define_process_corner -ext_model_index 0 $corner"
  puts $script "extract_parasitics -ext_model_file $sector_extraction_rules($corner)"
  puts $script "write_spef $build_dir/6_eco_$corner.spef"
}
close $script
exec openroad -no_init -exit $build_dir/6_eco_extract.tcl >@ stdout 2>@ stderr
file delete $build_dir/6_eco_extract.odb
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/6_eco_$corner.spef
}
report_slack "cleaned"

# HOLD REPAIR
# This session read the frame-bus inputs' hold at ff about 0.05 ns better than sign-off, which loads
# one corner at a time (R48), and the margin covers that. Setup is left alone: with a round of sizing
# on the extracted wires the stage ended R48 at a sign-off setup TNS of -100.8 ns, against -44.6 ns
# without it.
set state [snapshot]
repair_timing -hold -hold_margin $sector_eco_hold_margin -max_utilization $sector_repair_utilization
report_slack "repaired"
report_checks -path_delay min -corner ff -format full_clock_expanded -digits 3 > $report_dir/6_eco_hold_ff.txt

# LEGALIZATION AND ROUTING
# Unchanged cells are locked, so only new and resized cells move. Nets whose pins changed or moved
# lose their wires. The global router then gives a guide to every net without wires and leaves the
# routed ones as they are, and the detailed router routes those nets. The clean stage's clock rounds
# add nets without guides, which its own router left unrouted (one in R48).
legalize_changed $state
check_supplies
puts "eco: [expr {[llength [$block getInsts]] - [dict size [lindex $state 0]]}] cells added,\
  [unwire_changed $state] nets unwired, [unrouted_nets] nets to route"
foreach {layer adjustment} $sector_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_iterations 30
detailed_route -output_drc $report_dir/6_eco_drc.rpt -droute_end_iter $sector_eco_route_iterations -verbose 1
set unrouted [unrouted_nets]
puts "eco: [count_markers $report_dir/6_eco_drc.rpt] markers, $unrouted unrouted nets,\
  [check_antennas -report_file $report_dir/6_eco_antennas.rpt] antenna nets"
if {$unrouted} {
  error "eco: $unrouted nets are left unrouted"
}
write_db $build_dir/6_eco.odb
