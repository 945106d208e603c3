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
