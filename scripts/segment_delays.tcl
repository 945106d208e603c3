# Usage: LEVEL=tile CORNER=ss|tt|ff OUT=FILE openroad -no_init -exit scripts/segment_delays.tcl
source [file join [file dirname [info script]] .. flow settings.tcl]
source $root_dir/flow/loops.tcl
source /opt/signoff/sdc.tcl
set_thread_count 2

proc give_up {text} {
  puts "segment delays: $text"
  puts "FAIL segment delays: the script could not run"
  exit 1
}

set corner $::env(CORNER)
set spef $views_dir/tile_$corner_name($corner).spef
foreach file [list $build_dir/final.odb $spef] {
  if {![file exists $file]} { give_up "missing $file" }
}

read_db $build_dir/final.odb
read_liberty $cell_lib($corner)
suppress_msg 1651
detach_loop_cuts

# CONSTRAINTS
# Plain delays at the corner: no uncertainty, derate or driving cell, the functional mode, and the
# same 10 fF on every output as in the views. Every start takes the clock's edge at the tile's clk pin.
set period 13.333                       ;# the functional period
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [get_clocks clk]
set_case_analysis 0 [get_ports scan_en]
set_load 0.010 [all_outputs]
set track_inputs [get_ports {trk_n_i* trk_e_i* trk_s_i* trk_w_i*}]
set track_outputs [get_ports {trk_n_o* trk_e_o* trk_s_o* trk_w_o*}]
set element_registers [get_cells *u_element.u_register.copy_*_reg]
set element_outputs [get_pins {u_switch_box.g_cut_out[*].u_cut/A}]
set carry_outputs [get_pins {u_switch_box.g_cut_carry[*].u_cut/A}]
foreach {name objects} [list "element registers" $element_registers "element outputs" $element_outputs "carry outputs" $carry_outputs] {
  if {[llength $objects] == 0} { give_up "no $name found" }
}
set_input_delay -clock clk 0 $track_inputs
set_output_delay -clock clk 0 $track_outputs
set_output_delay -clock clk 0 $element_outputs
read_spef $spef

# One figure for each endpoint, from its longest or shortest path. A setup or hold figure is the
# data's time before the capturing edge at clk, else it is the arrival at the endpoint.
proc endpoint_figures {side kind args} {
  global period
  set figures {}
  foreach path_end [find_timing_paths {*}$args -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$kind eq "check"} {
      lappend figures [expr {$side eq "max" ? $period - $slack : $slack}]
    } else {
      lappend figures [get_property [lindex [get_property $path_end points] end] arrival]
    }
  }
  return [lsort -real $figures]
}

set rows {}
proc measure {label kind args} {
  global rows
  set longest [endpoint_figures max $kind {*}$args]
  set shortest [endpoint_figures min $kind {*}$args]
  if {[llength $longest] == 0 || [llength $shortest] == 0} { give_up "no path for $label" }
  set middle [lindex $longest [expr {[llength $longest] / 2}]]
  lappend rows [format "%-34s %6d %10.3f %10.3f %10.3f" $label [llength $longest] \
    [lindex $longest end] $middle [lindex $shortest 0]]
}

# SEGMENTS WITH EVERY CUT DETACHED
set data_pins [get_pins -of_objects $element_registers -filter "lib_pin_name == D"]
measure "track in to register" check -from $track_inputs -to $data_pins
measure "register to track out" arrival -from [get_pins -of_objects $element_registers -filter "lib_pin_name == CLK"] -to $track_outputs
measure "crossbar and LUT to element output" arrival -from $track_inputs -to $element_outputs

# The carry chain starts at each cluster's carry input, the output of its last crossbar multiplexer.
set carry_starts {}
foreach net [get_nets *u_cluster.carry_in] {
  lappend carry_starts {*}[get_pins -of_objects $net -filter "direction == output"]
}
set_input_delay -clock clk 0 $carry_starts
set_output_delay -clock clk 0 $carry_outputs
read_spef $spef
measure "carry in to carry out" arrival -from $carry_starts -to $carry_outputs

# SWITCH-BOX TURN
# The track cuts go back in. Within one tile no loop passes them, since their inputs are ports, so
# a track input reaches the track outputs through its cut buffer and the output multiplexer.
foreach link $loop_cut_links {
  lassign $link output net
  if {[string match "*g_cut_track*" [[$output getInst] getName]]} {
    $output connect $net
  }
}
read_spef $spef
set loops [sta::redirect_string_begin; check_setup -loops; sta::redirect_string_end]
if {[regexp -line {loop} $loops]} {
  puts $loops
  give_up "the track cuts close a loop within the tile"
}
measure "switch-box turn" arrival -from $track_inputs -to $track_outputs

# CLOCK
set arrivals {}
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
  lappend arrivals [sta::time_sta_ui [lindex [dict values $corners] 0]]
}
set arrivals [lsort -real $arrivals]

set output [open $::env(OUT) w]
puts $output "Fabric segment delays of the tile at $corner_name($corner)"
puts $output "Database $build_dir/final.odb with the parasitics of its timing view, functional mode,"
puts $output "no uncertainty or derate. Times in ns from the clock edge at the tile's clk pin or from the"
puts $output "segment's start. Track in to register gives the setup time at the track pin (longest) and the"
puts $output "hold margin left with the data at the edge (shortest)."
puts $output ""
puts $output [format "%-34s %6s %10s %10s %10s" Segment Ends Longest Median Shortest]
foreach row $rows {
  puts $output $row
}
puts $output ""
puts $output [format "clock insertion at the registers: mean %.3f ns, earliest %.3f ns, latest %.3f ns, %d registers" \
  [mean_clock_arrival clk] [lindex $arrivals 0] [lindex $arrivals end] [llength $arrivals]]
close $output
puts [exec cat $::env(OUT)]
