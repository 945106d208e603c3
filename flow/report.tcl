source [file join [file dirname [info script]] settings.tcl]
source $root_dir/flow/loops.tcl
set_thread_count 4

set stage $::env(STAGE)
set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)

read_db $build_dir/$stage.odb
read_liberty $cell_lib($corner)
if {$level eq "sector"} {
  foreach cell $sram_cells {
    read_liberty $build_dir/sram/${cell}.lib
  }
  read_liberty $views_dir/tile_$corner_name($corner).lib
}
read_sdc $sdc_file
source $platform_dir/setRC.tcl
detach_loop_cuts
estimate_parasitics -placement

file mkdir $report_dir
set report $report_dir/${stage}_${mode}_$corner.txt
set side [expr {$corner eq "ff" ? "min" : "max"}]

# SUMMARY
set output [open $report w]
puts $output "stage $stage, mode $mode, corner $corner_name($corner), clock ideal, parasitics from placement, loop cuts detached"
puts $output [format "worst slack %s: %.3f ns" $side [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
puts $output [format "total negative slack %s: %.3f ns" $side [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
set violations 0
foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -slack_max -0.001] {
  incr violations
}
puts $output "endpoints with negative slack: $violations"
close $output

# DETAIL
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_setup -verbose >> $report
report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 >> $report
puts [exec head -4 $report]
