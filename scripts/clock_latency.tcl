# Clock latency of the core_clk registers by tree level and by bank
# Usage: ODB=build/pnr/4_cts.odb [SPEF=build/pnr/6_final.spef] [REPORT=build/pnr/clock_latency.rpt] \
#          openroad -exit -no_init -threads 4 scripts/clock_latency.tcl

set report_name clock_latency
source scripts/tree_session.tcl

# Levels
# The trunk is the hand-placed part of the tree (clock_ buffers from the port to the branch
# nets). Above the gates are the builder's buffers between a branch net and a clock gate, or the
# whole of the builder's part for an ungated register. Below the gates are the buffers between a
# gate and its registers. Port register delay stages count where they sit.
proc clock_stages {pin} {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  set stages {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set stages [linsert $stages 0 [list $inst [plain_name [$inst getName]]/[[$driver getMTerm] getName] \
      [plain_name [$inst getName]]/$input]]
    set net [[$inst findITerm $input] getNet]
  }
  return $stages
}

proc group_of {name} {
  if {[regexp {^bank\[([0-9]+)\]} $name -> bank]} {
    return "bank $bank"
  }
  if {[regexp {^([A-Za-z0-9_]+)\.} $name -> module]} {
    return $module
  }
  return "top level"
}

set levels {trunk above_gates gate below_gates}
set rows [dict create]
proc add {group key value} {
  global rows
  if {![dict exists $rows $group $key]} {
    dict set rows $group $key {}
  }
  dict with rows $group {
    lappend $key $value
  }
}

set count 0
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {[string match *.macro/* $name]} {
    continue
  }
  incr count
  set stages [clock_stages $name]
  set trunk_end ""
  set gate ""
  set buffers_above 0
  set buffers_below 0
  foreach stage $stages {
    lassign $stage inst output input
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set gate $stage
    } elseif {[regexp {^clock_(root|center|tap|bank|middle)} [$inst getName]]} {
      set trunk_end $output
    } elseif {$gate eq ""} {
      incr buffers_above
    } else {
      incr buffers_below
    }
  }
  if {$trunk_end eq ""} {
    error "clock_latency: $name is not below the trunk"
  }
  foreach corner {SS FF} {
    set total [arrival $name $corner]
    set trunk [arrival $trunk_end $corner]
    if {$gate ne ""} {
      set gate_in [arrival [lindex $gate 2] $corner]
      set gate_out [arrival [lindex $gate 1] $corner]
      set parts [list $trunk [expr {$gate_in - $trunk}] [expr {$gate_out - $gate_in}] [expr {$total - $gate_out}]]
    } else {
      set parts [list $trunk [expr {$total - $trunk}] 0.0 0.0]
    }
    foreach group [list all [group_of $name]] {
      add $group total_$corner $total
      foreach level $levels part $parts {
        add $group ${level}_$corner $part
      }
    }
  }
  foreach group [list all [group_of $name]] {
    add $group gated [expr {$gate ne ""}]
    add $group stages [expr {[llength $stages]}]
  }
}
if {$count == 0} {
  error "clock_latency: no core_clk registers in $::env(ODB)"
}

proc mean {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $values]}]
}

set lines {}
lappend lines "Clock latency of the core_clk registers in $::env(ODB), ps"
lappend lines "Levels at SS are means over the group's registers. An ungated register counts its whole builder tree above the gates."
lappend lines ""
lappend lines [format "%-20s %6s %6s %6s %7s %7s %7s %7s %7s %7s %7s %7s" group regs gated stages \
  trunk "above" gate below "SS min" "SS mean" "SS max" "FF mean"]
set groups [lsort -dictionary [dict keys $rows]]
set groups [concat [lsearch -all -inline -not $groups all] all]
foreach group $groups {
  set row [dict get $rows $group]
  set totals [lsort -real [dict get $row total_SS]]
  lappend lines [format "%-20s %6d %5.0f%% %6.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f" $group \
    [llength $totals] [expr {100.0 * [mean [dict get $row gated]]}] [mean [dict get $row stages]] \
    [mean [dict get $row trunk_SS]] [mean [dict get $row above_gates_SS]] [mean [dict get $row gate_SS]] \
    [mean [dict get $row below_gates_SS]] [lindex $totals 0] [mean $totals] [lindex $totals end] \
    [mean [dict get $row total_FF]]]
}

# Macro clock pins
lappend lines ""
lappend lines [format "%-40s %7s %7s" "macro clock pin" SS FF]
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {[string match *.macro/* $name]} {
    lappend lines [format "%-40s %7.1f %7.1f" $name [arrival $name SS] [arrival $name FF]]
  }
}

set text [join $lines "\n"]
puts $text
if {[info exists ::env(REPORT)]} {
  set file [open $::env(REPORT) w]
  puts $file $text
  close $file
}
