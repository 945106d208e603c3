# Usage: FLAT_DIR=... SIGNOFF_MODE=func|shift [TILE_SPEF_SS=...] sta -no_init -exit scripts/tile_port_slack.tcl
#
# The tile alone, in its own constraints, at ss: the worst setup slack of the paths from each input
# group and to each output group that a hop between tiles joins. flat_timing.tcl sets these beside
# the same hops timed across both levels (design review, DR-10).
set root_dir [file dirname [file dirname [file normalize [info script]]]]
set flat_dir $::env(FLAT_DIR)
set mode $::env(SIGNOFF_MODE)

proc give_up {text} {
  puts "tile port slack: $text"
  puts "FAIL tile port slack: the check could not run"
  exit 1
}

set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
if {[info exists ::env(TILE_SPEF_SS)] && $::env(TILE_SPEF_SS) ne ""} {
  set spef $::env(TILE_SPEF_SS)
  set source extracted
} else {
  set spef $flat_dir/tile_estimated_ss.spef
  set source "estimated from placement"
}
foreach file [list $cell_lib $flat_dir/tile.v $spef] {
  if {![file exists $file]} { give_up "missing $file" }
}

read_liberty $cell_lib
read_verilog $flat_dir/tile.v
link_design tile
if {![sta::network_is_linked]} { give_up "the tile does not link" }
suppress_msg 1651
read_spef $spef
set ::clock_tree_built 1
set sta_crpr_enabled 1
read_sdc $root_dir/constraints/tile.sdc
read_spef $spef

# Input groups are timed from their ports, output groups to theirs.
set groups {
  trk_n_i from trk_e_i from trk_s_i from trk_w_i from
  trk_n_o to trk_e_o to trk_s_o to trk_w_o to
  fb_in from cfg_in from rdbk_in from
  fb_out to cfg_out to rdbk_own to rdbk_pass to
}
set output [open $flat_dir/tile_ports_$mode.txt w]
puts $output "# tile port slack, mode $mode, ss, parasitics $source"
foreach {group side} $groups {
  set ports [get_ports -quiet ${group}*]
  if {[llength $ports] == 0} { give_up "no port matches $group*" }
  set paths [find_timing_paths -$side $ports -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} { give_up "no timed path $side $group*" }
  set slack [get_property [lindex $paths 0] slack]
  puts $output [format "%s %.3f" $group $slack]
}
close $output
puts "tile port slack: $flat_dir/tile_ports_$mode.txt"
