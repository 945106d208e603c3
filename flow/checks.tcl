# CONSTRAINTS
# A name in the SDC that matches nothing is only a warning in OpenSTA, so the flow stops on it here.
proc read_constraints {sdc_file} {
  tee -variable messages -quiet [list read_sdc $sdc_file]
  puts -nonewline $messages
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\].* not found} $messages]
  if {$unmatched} {
    error "$unmatched names in $sdc_file match nothing"
  }
}

# Loops are left to sign-off, which holds them to the disabled arcs. Pins held constant by a tie
# cell (the unused port-1 clocks of the golden SRAMs) need no clock or check.
proc check_constraints {} {
  tee -variable findings -quiet {check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock -generated_clocks}
  set open {}
  foreach line [split $findings \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin ne "" && [sta::pin_sim_logic_value $pin] in {0 1}} continue
    lappend open $name
  }
  if {[llength $open]} {
    puts -nonewline $findings
    error "the constraints leave [llength $open] pins untimed, first [lrange $open 0 4]"
  }
}

# SUPPLIES
proc check_supplies {} {
  global_connect
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are unconnected, first [lrange $open 0 4]"
  }
}

# CLOCK TREE
# Registers on port paths, whose arrival sign-off holds near the mean. The mean clock arrival at the
# registers is the insertion delay that the timing views carry.
proc port_register_skew {label} {
  set port_registers {}
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set port_registers [get_full_name [[get_property $path endpoint] instance]] 1
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 100] {
    dict set port_registers [get_full_name [[get_property $path startpoint] instance]] 1
  }
  lassign [::clock_arrival::measure clk] name pins means
  dict for {corner mean} $means {
    set worst 0.0
    set worst_pin ""
    set count 0
    dict for {pin corners} $pins {
      if {![dict exists $port_registers [get_full_name [$pin instance]]]} continue
      incr count
      set offset [expr {[dict get $corners $corner] - $mean}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_pin [get_full_name $pin]
      }
    }
    puts [format "%s, corner %s: insertion delay %.3f ns (mean clock arrival over %d registers), %d on port paths, farthest %+.3f ns at %s" \
      $label $corner [sta::time_sta_ui $mean] [dict size $pins] $count [sta::time_sta_ui $worst] $worst_pin]
  }
}

# Slew at the clock pins of the registers at one corner, against the specification's limit
proc register_clock_slew {label corner limit} {
  set scenes [list [sta::find_scene $corner]]
  set worst 0.0
  set worst_pin ""
  set over 0
  set pins [all_registers -clock_pins]
  foreach pin $pins {
    set slew 0.0
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set slew [expr {max($slew, [$vertex slew_scenes_string $edge $scenes max 0 4])}]
      }
    }
    if {$slew > $limit} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "%s, corner %s: register clock pin slew worst %.3f ns at %s, %d of %d over %.3f ns" \
    $label $corner $worst $worst_pin $over [llength $pins] $limit]
}
