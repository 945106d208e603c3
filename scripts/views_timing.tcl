# Usage: FLAT_DIR=... SIGNOFF_MODE=func|shift [SECTOR_SPEF_SS=... SECTOR_SPEF_FF=...] sta -no_init -exit scripts/views_timing.tcl
#
# The sector timed on the tile's Liberty views, group by group beside flat timing (flat_timing.tcl,
# run first), which times the same sector netlist and parasitics with the tile's own netlist.
set root_dir [file dirname [file dirname [file normalize [info script]]]]
set flat_dir $::env(FLAT_DIR)
set mode $::env(SIGNOFF_MODE)
set tolerance 0.05                      ;# ns counted as equal, since the reference shift is taken out to about 40 ps

proc give_up {text} {
  puts "views timing: $text"
  puts "FAIL views timing: the comparison could not run"
  exit 1
}

file delete $flat_dir/views_vs_flat_$mode.txt

# LIBRARIES
set cell_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set views_dir $root_dir/build/tile/views
set corner_name(ss) ss_100C_1v60
set corner_name(ff) ff_n40C_1v95
set sram_libs [glob -nocomplain $root_dir/build/sector/sram/*.lib]
if {[llength $sram_libs] != 2} {
  give_up "expected two SRAM views in build/sector/sram, found [llength $sram_libs]"
}
foreach corner {ss ff} {
  set libraries($corner) [list $cell_dir/sky130_fd_sc_hd__$corner_name($corner).lib \
    $views_dir/tile_$corner_name($corner).lib {*}$sram_libs]
}
set flat_groups $flat_dir/groups_flat_$mode.txt
foreach file [concat $libraries(ss) $libraries(ff) $flat_dir/sector.v $flat_groups] {
  if {![file exists $file]} { give_up "missing $file" }
}
foreach file [lsort -unique [concat $libraries(ss) $libraries(ff)]] {
  read_liberty $file
}

# DESIGN AND PARASITICS
# The sector's netlist and parasitics are the ones that flat timing reads. Only the tiles differ.
read_verilog $flat_dir/sector.v
link_design sector
if {![sta::network_is_linked]} { give_up "the sector does not link" }
if {[llength [get_cells -filter "ref_name == tile" *]] != 4} { give_up "the sector does not hold four tile views" }

proc spef_for {corner} {
  global flat_dir
  set variable SECTOR_SPEF_[string toupper $corner]
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    return [list $::env($variable) extracted]
  }
  return [list $flat_dir/sector_estimated_$corner.spef "estimated from placement"]
}
proc read_parasitics {} {
  foreach corner {ss ff} {
    set file [lindex [spef_for $corner] 0]
    if {![file exists $file]} { give_up "missing $file" }
    read_spef -name parasitics_$corner $file
  }
}
read_parasitics
foreach corner {ss ff} {
  define_scene $corner -mode default -liberty $libraries($corner) -spef parasitics_$corner
}

set ::clock_tree_built 1
set sta_crpr_enabled 1
read_sdc $root_dir/constraints/sector.sdc
read_parasitics

# GROUPS
source $root_dir/scripts/timing_groups.tcl
set views_groups $flat_dir/groups_views_$mode.txt
if {[catch {write_group_slacks $views_groups "tile views, mode $mode, sector parasitics [lindex [spef_for ss] 1]"} message]} {
  give_up $message
}

proc read_groups {file} {
  set found [dict create]
  set input [open $file]
  foreach line [split [read $input] \n] {
    if {[regexp {^# mean clock arrival: ss (\S+) ff (\S+)} $line -> ss ff]} {
      dict set found mean [dict create ss $ss ff $ff]
    }
    if {$line eq "" || [string match "#*" $line]} continue
    set fields [split $line \t]
    if {[llength $fields] != 5} { give_up "unparsed line in $file: $line" }
    lassign $fields group check slack start end
    dict set found [list $group $check] [list $slack $start $end]
  }
  close $input
  if {![dict exists $found mean]} { give_up "no mean clock arrival in $file" }
  return $found
}
set flat [read_groups $flat_groups]
set views [read_groups $views_groups]
if {[lsort [dict keys $flat]] ne [lsort [dict keys $views]]} {
  give_up "$flat_groups and $views_groups hold different groups; run flat timing again"
}

# REFERENCE
# The port budgets count from the mean clock arrival at the registers. Flat timing counts the
# tiles' registers in it, while on the views they are inside the tiles and left out, as in
# sign-off. A path from or to a sector port moves by the difference, which is taken out before
# the views are judged. It is exact for the mean, and close for the early and late arrivals.
foreach corner {ss ff} {
  set shift($corner) [expr {[dict get $flat mean $corner] - [dict get $views mean $corner]}]
}
proc is_port {name} {
  return [expr {$name ne "-" && [string first / $name] < 0}]
}

# COMPARISON
# Views are pessimistic where they give less slack than flat timing and optimistic where they give
# more. An optimistic view can hide a miss at the sector, so those come first.
set checks {"setup ss" "hold ss" "setup ff" "hold ff"}
set rows {}
set counts [dict create]
foreach key [dict keys $flat] {
  if {$key eq "mean"} continue
  lassign $key group check
  lassign [dict get $flat $key] flat_slack flat_start flat_end
  lassign [dict get $views $key] views_slack
  if {$flat_slack eq "none" && $views_slack eq "none"} continue
  if {$flat_slack eq "none" || $views_slack eq "none"} {
    set verdict "timed in one only"
    set difference ""
    set net ""
  } else {
    lassign $check side corner
    set sign [expr {$side eq "setup" ? 1 : -1}]
    set correction 0.0
    if {[is_port $flat_start]} { set correction [expr {$correction + $sign * $shift($corner)}] }
    if {[is_port $flat_end]} { set correction [expr {$correction - $sign * $shift($corner)}] }
    set difference [expr {$views_slack - $flat_slack}]
    set net [expr {$difference - $correction}]
    if {$net > $tolerance} {
      set verdict optimistic
    } elseif {$net < -$tolerance} {
      set verdict pessimistic
    } else {
      set verdict equal
    }
  }
  dict incr counts "$check $verdict"
  lappend rows [list $group $check $flat_slack $views_slack $difference $net $verdict $flat_end]
}

set report $flat_dir/views_vs_flat_$mode.txt
set output [open $report w]
puts $output "Sector on the tile's Liberty views against flat timing, mode $mode"
puts $output "sector parasitics [lindex [spef_for ss] 1] in both, tile views from $views_dir"
puts $output "Slack in ns. Difference is views minus flat, and Net the same without the shift of the port"
puts $output "budgets' reference. Below -$tolerance the views are pessimistic, above $tolerance optimistic."
puts $output [format "Mean clock arrival that the port budgets count from: flat ss %.3f ff %.3f, views ss %.3f ff %.3f" \
  [dict get $flat mean ss] [dict get $flat mean ff] [dict get $views mean ss] [dict get $views mean ff]]
puts $output ""
puts $output "Summary"
foreach check $checks {
  set parts {}
  foreach verdict {optimistic pessimistic equal "timed in one only"} {
    if {[dict exists $counts "$check $verdict"]} {
      lappend parts "[dict get $counts "$check $verdict"] $verdict"
    }
  }
  puts $output [format "  %-9s %s" $check [join $parts ", "]]
}
set timed [lsearch -all -inline -not -exact -index 5 $rows ""]
foreach {verdict order} {optimistic -decreasing pessimistic -increasing} {
  set chosen [lsearch -all -inline -exact -index 6 $timed $verdict]
  if {[llength $chosen] == 0} {
    puts $output "  no group is $verdict"
    continue
  }
  set worst [lindex [lsort -real $order -index 5 $chosen] 0]
  puts $output [format "  most %s: %s, %s, flat %s, views %s (net %+.3f ns), flat path ends at %s" $verdict \
    {*}[lrange $worst 0 3] [lindex $worst 5] [lindex $worst 7]]
}
puts $output ""
puts $output [format "%-22s %-9s %9s %9s %11s %9s  %s" Group Check Flat Views Difference Net Verdict]
foreach row $rows {
  lassign $row group check flat_slack views_slack difference net verdict
  if {$difference ne ""} {
    set difference [format %+.3f $difference]
    set net [format %+.3f $net]
  }
  puts $output [format "%-22s %-9s %9s %9s %11s %9s  %s" $group $check $flat_slack $views_slack $difference $net $verdict]
}
close $output
puts [exec head -15 $report]
puts "report in $report"
exit 0
