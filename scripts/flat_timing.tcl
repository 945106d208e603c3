set root_dir [file dirname [file dirname [file normalize [info script]]]]
set flat_dir $::env(FLAT_DIR)
set mode $::env(SIGNOFF_MODE)
set tiles {u_tile_sw u_tile_se u_tile_nw u_tile_ne}
set skew_limit 0.1                      ;# ns between the tiles' mean register clock arrivals

proc give_up {text} {
  puts "flat timing: $text"
  puts "FAIL flat timing: the check could not run"
  exit 1
}

# Extracted SPEF when the caller names it, else the estimate written from placement.
proc spef_for {level corner} {
  global flat_dir
  set variable [string toupper "${level}_spef_$corner"]
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    return [list $::env($variable) extracted]
  }
  return [list $flat_dir/${level}_estimated_$corner.spef "estimated from placement"]
}

# LIBRARIES
set cell_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corner_file(ss) $cell_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set corner_file(ff) $cell_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set sram_libs [glob -nocomplain $root_dir/build/sector/sram/*.lib]
if {[llength $sram_libs] != 2} {
  give_up "expected two SRAM views in build/sector/sram, found [llength $sram_libs]"
}
foreach file [list $corner_file(ss) $corner_file(ff) $flat_dir/tile.v $flat_dir/sector.v] {
  if {![file exists $file]} { give_up "missing $file" }
}

define_corners ss ff
foreach corner {ss ff} {
  read_liberty -corner $corner $corner_file($corner)
  foreach file $sram_libs {
    read_liberty -corner $corner $file
  }
}

# DESIGN
# The sector links the tile's gate-level netlist into all four instances, so both levels are timed
# as one flat design.
read_verilog $flat_dir/tile.v
read_verilog $flat_dir/sector.v
link_design sector
if {![sta::network_is_linked]} { give_up "the sector does not link" }

# The SPEF of a tile names the cut cells' outputs, which the netlist leaves open (warning 1651).
suppress_msg 1651
proc read_parasitics {levels} {
  global tiles
  foreach corner {ss ff} {
    foreach level $levels {
      lassign [spef_for $level $corner] file source
      if {![file exists $file]} { give_up "missing $file" }
      if {$level eq "sector"} {
        read_spef -corner $corner $file
      } else {
        foreach tile $tiles {
          read_spef -corner $corner -path $tile $file
        }
      }
    }
  }
}
read_parasitics {sector tile}

# The SDC takes its port budgets from the mean clock arrival, so it is read with the parasitics in.
# Its output loads replace the parasitics' pin loads until the sector's SPEF is read again.
set ::clock_tree_built 1
set sta_crpr_enabled 1
read_sdc $root_dir/constraints/sector.sdc
read_parasitics sector

# RESULTS
set report $flat_dir/flat_$mode.txt
set output [open $report w]
set checks {}
lassign [spef_for sector ss] file sector_source
lassign [spef_for tile ss] file tile_source
puts $output "flat timing, mode $mode, sector parasitics $sector_source, tile parasitics $tile_source, loop cuts removed from the tile netlist"

foreach {label corner side} {"setup ss" ss max "hold ss" ss min "setup ff" ff max "hold ff" ff min} {
  set scene [sta::find_scene $corner]
  set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
  set line [format "%s: WNS %.3f ns, TNS %.3f ns" $label $worst $total]
  puts $output $line
  lappend checks [expr {$worst >= 0}] $line
}

# CLOCK ARRIVAL BY TILE
# Each register's latency is the mean of its early and late arrival. A tile's figure is the mean over
# its own registers, and the skew between tiles is the spread of those means.
set latencies [::clock_arrival::latencies]
if {![dict exists $latencies clk]} { give_up "no register latency for clk" }
foreach corner {ss ff} {
  set sums {}
  set counts {}
  dict for {pin corners} [dict get $latencies clk] {
    if {![dict exists $corners $corner]} continue
    set name [get_full_name [$pin instance]]
    set group [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "control"}]
    set latency [sta::time_sta_ui [dict get $corners $corner]]
    dict incr counts $group
    dict set sums $group [expr {([dict exists $sums $group] ? [dict get $sums $group] : 0.0) + $latency}]
  }
  set means {}
  set text {}
  foreach group [concat $tiles control] {
    if {![dict exists $counts $group]} { give_up "no registers of $group at $corner" }
    set mean [expr {[dict get $sums $group] / [dict get $counts $group]}]
    if {$group ne "control"} { lappend means $mean }
    lappend text [format "%s %.3f (%d)" $group $mean [dict get $counts $group]]
  }
  set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
  set line [format "clock arrival at %s, mean over registers in ns: %s; skew between tiles %.3f ns within %.3f ns" \
    $corner [join $text ", "] $spread $skew_limit]
  puts $output $line
  lappend checks [expr {$spread <= $skew_limit}] $line
}

# The cut cells removed from the tile must leave no loop for the timer to break.
set loop_file $flat_dir/loops_$mode.txt
check_setup -loops > $loop_file
set loop_text [read [set channel [open $loop_file]]]
close $channel
set loops [regexp -all -line {^Warning.*loop} $loop_text]
lappend checks [expr {$loops == 0}] "combinational loop warnings in the flat design: $loops"
puts $output "combinational loop warnings: $loops"
close $output

report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
check_setup -verbose >> $report

set failures 0
foreach {ok line} $checks {
  puts "[expr {$ok ? "ok  " : "FAIL"}] $line"
  if {!$ok} { incr failures }
}
puts "report in $report"
if {$failures} {
  puts "FAIL flat timing, $mode: $failures of [expr {[llength $checks] / 2}] checks failed"
  exit 1
}
puts "PASS flat timing, $mode: both corners close and the tiles' clocks are within $skew_limit ns"
exit 0
