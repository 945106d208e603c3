# Usage: LEVEL=tile ODB=FILE CORNER=ss OUT=FILE.csv openroad -no_init -exit scripts/layer_rc.tcl
# Each routed signal net's wire capacitance and resistance as sign-off's extraction rules give them,
# beside its routed length on each layer and its vias on each cut layer, for scripts/layer_rc.py to
# fit the flow's layer RC to.
source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count 1

proc give_up {text} {
  puts "layer rc: $text"
  puts "FAIL layer rc: the script could not run"
  exit 1
}

foreach name {ODB CORNER OUT} {
  if {![info exists ::env($name)]} { give_up "$name is not set" }
}
set corner $::env(CORNER)
if {![file exists $::env(ODB)]} { give_up "missing $::env(ODB)" }

read_db $::env(ODB)
read_liberty $cell_lib($corner)
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $tile_extraction_rules($corner)
set spef [file rootname $::env(OUT)].spef
write_spef $spef
read_spef $spef

set tech [ord::get_db_tech]
# Routing layers give lengths in um, cut layers the count of their vias. Layers below the first
# routing layer (the well, diffusion and poly layers of the technology) are left out.
set layers {}
set seen_routing 0
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] > 0} {
    set seen_routing 1
  }
  if {$seen_routing && [$layer getType] in {ROUTING CUT}} {
    lappend layers [$layer getName]
  }
}
set output [open $::env(OUT) w]
set header [lmap name $layers {expr {[[$tech findLayer $name] getType] eq "CUT" ? "vias:$name" : $name}}]
puts $output "net,type,wire_cap_pf,wire_res_kohm,[join $header ,]"
set written 0
foreach db_net [[ord::get_db_block] getNets] {
  set type [$db_net getSigType]
  if {$type ni {SIGNAL CLOCK} || [$db_net getWire] eq "NULL"} continue
  set net [sta::find_net [$db_net getName]]
  if {$net eq "NULL"} { give_up "no timing net for [$db_net getName]" }
  set cap [expr {[$net wire_capacitance [sta::cmd_scene] max] * 1e12}]
  set res [expr {[rsz::sum_parasitic_network_resist $net] / 1e3}]
  # route_layer_lengths gives one entry per technology layer, cut layers included.
  set lengths [drt::route_layer_lengths [$db_net getWire]]
  set row {}
  set index 0
  foreach layer [$tech getLayers] {
    if {[$layer getName] in $layers} {
      set value [lindex $lengths $index]
      lappend row [expr {[$layer getType] eq "ROUTING" ? [ord::dbu_to_microns $value] : $value}]
    }
    incr index
  }
  puts $output "[$db_net getName],[string tolower $type],[format %.6e $cap],[format %.6e $res],[join $row ,]"
  incr written
}
close $output
if {$written == 0} { give_up "no routed net in $::env(ODB)" }
puts "layer rc: $written nets written to $::env(OUT)"
