source [file join [file dirname [info script]] .. settings.tcl]
set_thread_count 4

set stage $::env(STAGE)
set mode $::env(SIGNOFF_MODE)

read_db $build_dir/$stage.odb
define_corners ss ff
foreach corner {ss ff} {
  read_liberty -corner $corner $cell_lib($corner)
  read_liberty -corner $corner $tile_flow_views_dir/tile_$corner_name($corner).lib
  foreach cell $sram_cells {
    read_liberty -corner $corner $build_dir/sram/$cell.lib
  }
}
source $platform_dir/setRC.tcl

# PARASITICS
# A routed database is extracted at each corner with that corner's rules. Before routing the wires
# are estimated from placement. Each mode writes a SPEF of its own, since make runs the two modes side
# by side (a shared file was read while the other mode wrote it).
if {$stage eq "5_cts"} {
  set parasitics "estimated from placement"
  estimate_parasitics -placement
} else {
  set parasitics "extracted"
  foreach corner {ss ff} {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $sector_extraction_rules($corner)
    write_spef $build_dir/${stage}_${mode}_$corner.spef
    read_spef -corner $corner $build_dir/${stage}_${mode}_$corner.spef
  }
}

# The SDC is read once the parasitics are in, so the port budgets count from the real mean arrival.
# Its output loads are timed wrongly until the parasitics are read again.
set ::clock_tree_built 1
read_sdc $sdc_file
if {$stage eq "5_cts"} {
  estimate_parasitics -placement
} else {
  foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/${stage}_${mode}_$corner.spef
  }
}

# SUMMARY
file mkdir $report_dir
set report $report_dir/${stage}_$mode.txt
set output [open $report w]
puts $output "stage $stage, mode $mode, clock propagated, parasitics $parasitics"
foreach {label scene side} {"setup ss" ss max "hold ff" ff min} {
  set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]
  puts $output [format "%s: WNS %.3f TNS %.3f" $label $worst $total]
}

# Tile registers sit one tile insertion delay after the tile's clock pin, which the view gives.
foreach corner {ss ff} {
  set arrivals {}
  foreach tile {u_tile_sw u_tile_se u_tile_nw u_tile_ne} {
    set vertex [lindex [[sta::find_pin $tile/clk] vertices] 0]
    lappend arrivals [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] clk $corner]]
  }
  puts $output [format "tile clock pins at %s: %s ns, spread %.3f ns, control registers' mean %.3f ns" $corner \
    [join [lmap time $arrivals {format %.3f $time}] " "] \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] [mean_clock_arrival clk $corner]]
}
close $output

# DETAIL
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
puts [exec head -6 $report]
