# Hold buffers by path class, with the clock skew of the paths that they pad
# Usage: ODB=build/pnr/4_cts.odb [SPEF=build/pnr/6_final.spef] [REPORT=build/pnr/hold_classes.rpt] \
#          openroad -exit -no_init -threads 4 scripts/hold_classes.tcl

set report_name hold_classes
source scripts/tree_session.tcl

# Hold buffers
# Repair names every buffer that it inserts for hold holdN.
set hold_buffers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    dict set hold_buffers $inst 1
  }
}
if {[dict size $hold_buffers] == 0} {
  error "hold_classes: no hold buffers (holdN) in $::env(ODB)"
}

proc is_hold_buffer {inst} {
  return [dict exists $::hold_buffers $inst]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$inst findITerm CLK] ne "NULL"}]
}

proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return [plain_name [$inst getName]]/[[$iterm getMTerm] getName]
    }
  }
  if {[$inst findITerm CLK] ne "NULL"} {
    return [plain_name [$inst getName]]/CLK
  }
  return ""
}

proc is_reset_flop {name} {
  return [regexp {(^|\.)(core_reset|reg_reset|reg_reset_core)\.|rst_delayed} $name]
}

# Clock gate above a register, or "" for an ungated register
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set master_name [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master_name]} {
      return [plain_name [[$driver getInst] getName]]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Mean register arrival, the reference of the port budgets
set register_pins {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {![string match *.macro/* $name]} {
    lappend register_pins $name
  }
}
set register_mean [dict create]
foreach corner {SS FF} {
  dict set register_mean $corner [mean_arrival $register_pins $corner]
}

# Trees of hold buffers
# A tree starts at a hold buffer whose input net has another driver. Its leaves are the pins on
# its nets that are not hold buffer inputs.
set trees {}
dict for {inst flag} $hold_buffers {
  set driver [net_driver [[$inst findITerm A] getNet]]
  if {$driver ne "NULL" && [is_hold_buffer [$driver getInst]]} {
    continue
  }
  set count 0
  set leaves {}
  set ports {}
  set pending [list $inst]
  while {[llength $pending]} {
    set buffer [lindex $pending 0]
    set pending [lrange $pending 1 end]
    incr count
    set net [[$buffer findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_hold_buffer [$iterm getInst]]} {
        lappend pending [$iterm getInst]
      } else {
        lappend leaves $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
  }
  lappend trees [list $inst $count $leaves $ports]
}

# Start and end points of a tree
# The launch is the flop or macro that drives the head's net through repeaters, or else the
# startpoints of its fan-in. The captures are the leaves that are register pins, or else the
# endpoints of the leaves' fan-out.
proc tree_starts {head} {
  set net [[$head findITerm A] getNet]
  set starts {}
  set direct 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [list [list port [$bterm getName]]] 1]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [list {} 0]
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
      return [list [list [list register $inst]] 1]
    }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  set pin [plain_name [$head getName]]/A
  foreach object [get_fanin -to [get_pins $pin] -flat -startpoints_only] {
    set name [get_full_name $object]
    if {[llength [get_ports -quiet $name]] && ![string match */* $name]} {
      lappend starts [list port $name]
    } else {
      set db_inst [[sta::sta_to_db_pin [get_pins $name]] getInst]
      if {[is_register $db_inst]} {
        lappend starts [list register $db_inst]
      }
    }
  }
  return [list [lsort -unique $starts] 0]
}

proc tree_ends {leaves ports} {
  set ends {}
  foreach port $ports {
    lappend ends [list port $port ""]
  }
  foreach iterm $leaves {
    set inst [$iterm getInst]
    if {[is_register $inst] || [string match ICG* [[$inst getMaster] getName]]} {
      lappend ends [list register $inst [[$iterm getMTerm] getName]]
      continue
    }
    set pin [plain_name [$inst getName]]/[[$iterm getMTerm] getName]
    foreach object [get_fanout -from [get_pins $pin] -flat -endpoints_only] {
      set name [get_full_name $object]
      if {![string match */* $name]} {
        lappend ends [list port $name ""]
      } else {
        set iterm [sta::sta_to_db_pin [get_pins $name]]
        lappend ends [list register [$iterm getInst] [[$iterm getMTerm] getName]]
      }
    }
  }
  return [lsort -unique $ends]
}

# Class of a tree
set classes {
  "scan hop, across clock gates"
  "scan hop, one clock gate"
  "functional, flop to flop"
  "macro inputs"
  "ports"
  "reset and test controls"
  "unclassified"
}
set table [dict create]
foreach class $classes {
  dict set table $class [dict create buffers 0 tree_count 0 skew_ff {} skew_ss {} example ""]
}

foreach tree $trees {
  lassign $tree head count leaves ports
  lassign [tree_starts $head] starts direct
  set ends [tree_ends $leaves $ports]

  set start_ports {}
  set start_flops {}
  foreach start $starts {
    lassign $start kind object
    if {$kind eq "port"} {
      lappend start_ports $object
    } else {
      lappend start_flops $object
    }
  }
  set end_ports {}
  set end_pins {}
  foreach end $ends {
    lassign $end kind object pin
    if {$kind eq "port"} {
      lappend end_ports $object
    } else {
      lappend end_pins [list $object $pin]
    }
  }

  set macro_end 0
  set scan_ends 0
  foreach end_pin $end_pins {
    lassign $end_pin inst pin
    if {[[$inst getMaster] isBlock]} {
      set macro_end 1
    }
    if {$pin eq "SI"} {
      incr scan_ends
    }
  }
  set reset_start 0
  foreach port $start_ports {
    if {[regexp {rst_n|^test_mode|^scan_en} $port]} {
      set reset_start 1
    }
  }
  foreach inst $start_flops {
    if {[is_reset_flop [plain_name [$inst getName]]]} {
      set reset_start 1
    }
  }

  if {[llength $starts] == 0 || [llength $ends] == 0} {
    set class unclassified
  } elseif {$macro_end} {
    set class "macro inputs"
  } elseif {$reset_start} {
    set class "reset and test controls"
  } elseif {[llength $start_ports] || [llength $end_ports]} {
    set class ports
  } elseif {$direct && $scan_ends == [llength $end_pins]} {
    set launch_gate [clock_gate [lindex $start_flops 0]]
    set capture_gate [clock_gate [lindex [lindex $end_pins 0] 0]]
    if {$launch_gate ne $capture_gate || $launch_gate eq ""} {
      set class "scan hop, across clock gates"
    } else {
      set class "scan hop, one clock gate"
    }
  } else {
    set class "functional, flop to flop"
  }

  # Skew: latest capture clock less earliest launch clock
  # A port counts from the mean register arrival, as its budget does.
  foreach corner {SS FF} {
    set launch ""
    foreach inst $start_flops {
      set value [arrival [clock_pin $inst] $corner]
      if {$value ne "" && ($launch eq "" || $value < $launch)} {
        set launch $value
      }
    }
    if {[llength $start_ports]} {
      set value [dict get $register_mean $corner]
      if {$launch eq "" || $value < $launch} {
        set launch $value
      }
    }
    set capture ""
    foreach end_pin $end_pins {
      set pin [clock_pin [lindex $end_pin 0]]
      if {$pin eq ""} {
        continue
      }
      set value [arrival $pin $corner]
      if {$value ne "" && ($capture eq "" || $value > $capture)} {
        set capture $value
      }
    }
    if {[llength $end_ports]} {
      set value [dict get $register_mean $corner]
      if {$capture eq "" || $value > $capture} {
        set capture $value
      }
    }
    set skew($corner) ""
    if {$launch ne "" && $capture ne ""} {
      set skew($corner) [expr {$capture - $launch}]
    }
  }

  dict with table $class {
    incr buffers $count
    incr tree_count
    if {$skew(FF) ne ""} {
      lappend skew_ff $skew(FF)
      lappend skew_ss $skew(SS)
    }
    if {$example eq "" || $count > [lindex $example 0]} {
      set from [expr {[llength $start_flops] ? [plain_name [[lindex $start_flops 0] getName]] : [lindex $start_ports 0]}]
      set to [expr {[llength $end_pins] ? "[plain_name [[lindex $end_pins 0 0] getName]]/[lindex $end_pins 0 1]" : [lindex $end_ports 0]}]
      set example [list $count $from $to $skew(FF)]
    }
  }
}

# Report
proc mean {values} {
  if {[llength $values] == 0} {
    return ""
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [format %.1f [expr {$sum / [llength $values]}]]
}

proc percentile {values fraction} {
  if {[llength $values] == 0} {
    return ""
  }
  set sorted [lsort -real $values]
  return [format %.1f [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]]
}

set total 0
dict for {class row} $table {
  incr total [dict get $row buffers]
}
set lines {}
lappend lines "Hold buffers in $::env(ODB): $total in [llength $trees] trees"
lappend lines [format "Mean register clock arrival: %.1f ps (SS), %.1f ps (FF)" \
  [dict get $register_mean SS] [dict get $register_mean FF]]
lappend lines ""
lappend lines [format "%-30s %8s %6s %7s %10s %10s %10s %10s" class buffers share trees \
  "skew FF" "FF 90%" "FF max" "skew SS"]
dict for {class row} $table {
  dict with row {
    lappend lines [format "%-30s %8d %5.1f%% %7d %10s %10s %10s %10s" $class $buffers \
      [expr {100.0 * $buffers / $total}] $tree_count [mean $skew_ff] [percentile $skew_ff 0.9] \
      [percentile $skew_ff 1.0] [mean $skew_ss]]
  }
}
lappend lines ""
lappend lines "Skew is the capture clock arrival less the launch clock arrival in ps, the mean over trees."
lappend lines "Largest tree of each class (buffers, launch, capture, skew at FF):"
dict for {class row} $table {
  set example [dict get $row example]
  if {$example ne ""} {
    lappend lines [format "  %-30s %3d  %s -> %s  %s" $class {*}$example]
  }
}
set text [join $lines "\n"]
puts $text
if {[info exists ::env(REPORT)]} {
  set file [open $::env(REPORT) w]
  puts $file $text
  close $file
}
if {[dict get $table unclassified buffers] > 0} {
  error "hold_classes: [dict get $table unclassified buffers] hold buffers on paths without a start or end"
}
