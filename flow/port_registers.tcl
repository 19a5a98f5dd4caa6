# Port registers and their clock arrivals, shared by the port-skew count (flow/port_skew.tcl) and
# the ECO rounds (flow/eco.tcl)
# Sign-off holds the registers on port paths within 5% of the period of the mean clock arrival at
# the registers, at every corner. The port registers are those that the fabric links' ports reach
# or are reached from, as in the tree stage: the clocks, the register port, the scan ports and
# the test controls are left out (the register port's limit is 500 ps on its own clock). Macros
# stay out of the mean. Needs flow/liberty.tcl, a loaded database, the SDC and parasitics.

proc port_register_pins {} {
  set port_inputs {}
  foreach port [all_inputs] {
    if {![regexp {^(core_|reg_|scan_|test_mode)} [get_full_name $port]]} {
      lappend port_inputs $port
    }
  }
  set port_outputs {}
  foreach port [all_outputs] {
    if {![regexp {^(core_|reg_|scan_|test_mode)} [get_full_name $port]]} {
      lappend port_outputs $port
    }
  }
  set pins [dict create]
  foreach inst [concat \
      [get_fanout -from $port_inputs -flat -endpoints_only -only_cells] \
      [get_fanin -to $port_outputs -flat -startpoints_only -only_cells]] {
    set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
    if {[llength $clock_pin] && ![string match ICG* [get_property $inst ref_name]]} {
      dict set pins [get_full_name $clock_pin] 1
    }
  }
  return [dict keys $pins]
}

proc core_clock_register_pins {} {
  set pins {}
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {![string match *.macro/* $name]} {
      lappend pins $name
    }
  }
  return $pins
}

# The flow's limit: 9 ps inside sign-off's 5% of the period, for the difference between the
# flow's extraction and sign-off's. On rel8-d2's block the flow read inv_flit[23]_reg 72.8 ps
# after the mean at SS where sign-off read 66.8 ps.
proc port_skew_limit {} {
  return [expr {0.05 * [get_property [get_clocks core_clk] period] - 9.0}]
}

# Port registers off the mean by more than the limit, one list a register and corner:
# {pin corner arrival mean}, in ps
proc port_skew_misses {corners} {
  set limit [port_skew_limit]
  set port_pins [port_register_pins]
  set register_pins [core_clock_register_pins]
  if {[llength $port_pins] == 0 || [llength $register_pins] == 0} {
    error "port skew: [llength $port_pins] port registers, [llength $register_pins] registers on core_clk"
  }
  set misses {}
  foreach corner $corners {
    set mean [mean_arrival $register_pins $corner]
    set worst 0.0
    foreach pin $port_pins {
      set arrival [clock_arrival $pin $corner]
      if {$arrival eq ""} {
        error "port skew: no clock arrival at $pin at $corner"
      }
      set off [expr {$arrival - $mean}]
      if {abs($off) > abs($worst)} {
        set worst $off
      }
      if {abs($off) > $limit} {
        lappend misses [list $pin $corner [format %.1f $arrival] [format %.1f $mean]]
      }
    }
    puts [format "Port skew at %s: %d port registers, mean of %d registers %.1f ps, worst %+.1f ps, limit %.1f ps" \
      $corner [llength $port_pins] [llength $register_pins] $mean $worst $limit]
  }
  return $misses
}
