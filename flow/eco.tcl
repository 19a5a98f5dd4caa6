# Timing ECO round on the routed block: repair on extracted parasitics, then route again from
# the guides

source flow/liberty.tcl
source flow/port_registers.tcl
# A round reads the block it names and writes its views under its own stage name
set stage $::env(ECO_STAGE)
open_routed_stage $::env(ECO_FROM)
set_flow_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7

# Extracted parasitics
# They come from the SPEF that the stage before extracted from this same database. Extraction
# in this session would rewrite every wire of the database (7.1 MB of wire data became 3.2 MB
# on full-03), and a router that keeps wires then takes each of them as broken: two million
# violations, over 9,500 nets with unvisited pins and a crash, in eco-01 and in a later trial.
foreach corner {SS FF} {
  read_spef -corner $corner [file rootname $::env(ECO_FROM)].spef
}

# The SDC is read again once they are in, so that the port budgets count from the mean clock
# arrival of the extracted tree. Read before them, it set budgets about 20 ps off in a trial of
# the second round.
read_sdc $::env(SDC_FILE)

set report $::env(PNR_DIR)/${stage}_timing.rpt
tee -file $report {corner_summary "Before ECO"}

# Cells as they stand
# Every cell's master and place are noted, so that only added, resized or moved cells are
# legalized after repair.
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set block [ord::get_db_block]
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [cell_state $inst]
}

# Repair
# Fillers come out first so that repair and legalization have room. The margins are small,
# because these parasitics are the extracted ones.
remove_fillers
global_route -start_incremental

# Clock nets, or timing
# A round either edits the clock tree or repairs timing, never both. A net that the round has
# edited has no wires, and so no parasitics, until the round has routed it: in rel-f the same
# round's hold repair read bank 1's lookup registers up to 25 ps earlier than routed and left them
# at -21.5 ps. The clock edits are splits of slow clock nets and moves of late port registers.
# A clock round repairs only slew and capacitance after them; the next round repairs timing on
# the extracted parasitics of every net. Otherwise the round repairs slew, setup and hold.
#
# Slow clock nets
# The list comes from the stage before (flow/clock_slew.tcl): clock nets with a register clock pin
# over the limit at TT. Where a split can mend one of them, the round splits every such net as in
# the tree stage.
# A buffered clock net with a pin over the slew limit on this round's own parasitics is split as
# well. The tree stage hangs each twin on the net of its parent, and on dir_slice8 that left bank
# 7's lookup clock root driving 32 twins, 20 ps over at SS behind the kit's strongest buffer.
set file [open [file rootname $::env(ECO_FROM)]_clock_slew.txt]
set listed [split [string trim [read $file]] "\n"]
close $file
set split_nets {}
foreach line $listed {
  lassign $line name slew splittable
  if {$splittable} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "ECO: listed clock net $name not found"
    }
    lappend split_nets $name
  }
}
set slow_clock_nets 0
with_output_to_variable slew_report {report_check_types -max_slew -violators}
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin_name]]]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [split_driver $net] ne "" && [$net getName] ni $split_nets} {
    lappend split_nets [$net getName]
    incr slow_clock_nets
  }
}

# Late port registers
# The list comes from the stage before (flow/port_skew.tcl): port registers off the mean clock
# arrival by more than the flow's limit at SS or FF. The tree stage moves early ones onto buffers
# of their own, but nothing there measures late ones, and on dir_slice8 the invalidation link's
# output registers sat 36 to 73 ps after the mean at SS, behind the link's clock gate, its tree
# and the clock splits (rel8-d2). A late register is taken one stage nearer the root: a buffer on
# its clock path that drives one pin alone leaves the tree, and that pin hangs on the buffer's
# input net. The round takes the buffer that the most late registers share, where the gain
# (the arrival at the pin less that at the buffer's input, at SS) leaves none of the port
# registers behind it early, and repeats for the late registers left. One with no such buffer
# hangs on its own clock buffer's input net. The next stage measures the result.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc net_sink_count {net} {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  return $sinks
}

proc db_pin_name {iterm} {
  return [plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

# A clock pin moved from a buffer's output net to its input net. The buffer and its net go once
# no pin is left on the net.
proc hang_before {buffer sink} {
  set input_net [[$buffer findITerm A] getNet]
  set output_net [$sink getNet]
  $sink disconnect
  $sink connect $input_net
  if {[net_sink_count $output_net] == 0} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
  }
}

# Buffers between a clock pin and the trunk, each with the pin that it drives on that path. A clock
# gate is passed through, and never left: its registers stay behind it.
proc clock_chain {iterm} {
  set chain {}
  while {1} {
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "" || [regexp {^clock_(root|center|tap_[0-9]+|bank_[0-9]+|middle_[0-9]+)$} [$driver getName]]} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      lappend chain [list $driver $iterm]
      set iterm [$driver findITerm A]
    } elseif {[string match ICG* $master]} {
      set iterm [$driver findITerm CLK]
    } else {
      break
    }
  }
  return $chain
}

set file [open [file rootname $::env(ECO_FROM)]_port_skew.txt]
set skew_listed [split [string trim [read $file]] "\n"]
close $file
set late {}
set early {}
foreach line $skew_listed {
  lassign $line pin corner arrival mean
  if {$arrival > $mean} {
    dict set late $pin 1
  } else {
    dict set early $pin 1
  }
}
if {[dict size $early] > 0} {
  puts "ECO: [dict size $early] port registers early, which the ECO rounds do not move: [dict keys $early]"
}
set port_moves {}
if {[dict size $late] > 0} {
  set limit [port_skew_limit]
  set mean [mean_arrival [core_clock_register_pins] SS]
  # Every port register's path, so that a move is judged on all the registers behind it
  set behind [dict create]
  set arrival [dict create]
  set chains [dict create]
  foreach pin [port_register_pins] {
    set sta_pin [lindex [get_pins $pin] 0]
    set iterm [[sta::sta_to_db_inst [$sta_pin instance]] findITerm CLK]
    dict set arrival $pin [clock_arrival $pin SS]
    dict set chains $pin [clock_chain $iterm]
    foreach link [dict get $chains $pin] {
      dict lappend behind [[lindex $link 0] getName] $pin
    }
  }
  set left [dict keys $late]
  while {[llength $left] > 0} {
    set best ""
    set best_count 0
    dict for {buffer_name pins} $behind {
      set buffer [$block findInst $buffer_name]
      set output_net [[$buffer findITerm Y] getNet]
      if {[net_sink_count $output_net] != 1} {
        continue
      }
      set count 0
      set earliest ""
      foreach pin $pins {
        if {$pin in $left} {
          incr count
        }
        set pin_arrival [dict get $arrival $pin]
        if {$earliest eq "" || $pin_arrival < $earliest} {
          set earliest $pin_arrival
        }
      }
      if {$count <= $best_count} {
        continue
      }
      foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal]} {
          set sink $iterm
        }
      }
      set gain [expr {[clock_arrival [db_pin_name $sink] SS] - [clock_arrival [db_pin_name [$buffer findITerm A]] SS]}]
      if {$earliest - $gain < $mean - $limit} {
        continue
      }
      set best [list $buffer $sink $gain]
      set best_count $count
    }
    if {$best eq ""} {
      break
    }
    lassign $best buffer sink gain
    lappend port_moves [list [$buffer getName] [db_pin_name $sink] [format %.1f $gain] $best_count]
    set passed [dict get $behind [$buffer getName]]
    set still_late {}
    foreach pin $left {
      if {$pin ni $passed} {
        lappend still_late $pin
      }
    }
    set left $still_late
    dict unset behind [$buffer getName]
    hang_before $buffer $sink
  }
  # Late registers with no such buffer: each hangs on its clock buffer's input net
  foreach pin $left {
    set chain [dict get $chains $pin]
    if {[llength $chain] == 0} {
      puts "ECO: late port register $pin has no clock buffer to pass"
      continue
    }
    lassign [lindex $chain 0] buffer sink
    lappend port_moves [list [$buffer getName] $pin unknown 1]
    hang_before $buffer $sink
  }
  foreach move $port_moves {
    lassign $move buffer_name pin gain count
    puts "ECO port move: $pin past $buffer_name, $count late port registers behind it, estimated gain $gain ps at SS"
  }
}

if {[llength $split_nets] > 0 || [llength $port_moves] > 0} {
  set split 0
  foreach net_name $split_nets {
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
      incr split [split_clock_net $net clock_split_${stage}]
    }
  }
  puts "ECO round of clock edits: [llength $listed] clock nets over the limit at TT, $slow_clock_nets more over the slew limit, $split split; [dict size $late] late port registers, [llength $port_moves] moves"
  repair_design -slew_margin 15 -cap_margin 10
} else {
  puts "ECO round of timing repair: [llength $listed] clock nets over the limit at TT, none that a split can mend; no late port register"
  repair_design -slew_margin 15 -cap_margin 10

  # Vt swap on the worst setup paths
  # A logic cell on a path within the setup margin takes its SLVT master. The masters share the
  # footprint and pins, so no wire moves, and the swap is exact on the extracted parasitics,
  # where the resizer's own repair works on estimates. A few dozen cells leave the SLVT share
  # far below its limit.
  set swapped {}
  foreach path_end [find_timing_paths -path_delay max -scenes SS -group_path_count 200 -endpoint_path_count 5 -slack_max 0.005] {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL" || [$pin is_top_level_port]} {
        continue
      }
      set master [get_property $inst ref_name]
      if {[dict exists $swapped [get_full_name $inst]] || [string match {*DFF*} $master] || [string match {SDF*} $master]
          || [string match {ICG*} $master] || ![regexp {^(.*)_ASAP7_75t_[RL]$} $master -> base]} {
        continue
      }
      set slvt [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
      if {[llength $slvt] > 0} {
        replace_cell $inst [lindex $slvt 0]
        dict set swapped [get_full_name $inst] $master
      }
    }
  }
  puts "ECO Vt swap: [dict size $swapped] cells to SLVT"

  # Drivers of the nets still over the slew limit
  # What repair_design leaves over the limit at SS are clock nets, which it does not buffer. The
  # buffer that drives such a net takes the kit's strongest buffer, which the legalization below
  # places and the routing of the round wires. On dir_slice a BUFx12f driving clock splits of
  # bank 5's lookup clock left 8 of them up to 11 ps over; BUFx24 cleared them all.
  set strongest [lindex [get_lib_cells */BUFx24_ASAP7_75t_SL] 0]
  set resized {}
  with_output_to_variable slew_report {report_check_types -max_slew -violators}
  foreach line [split $slew_report "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == output"] {
      set inst [$driver instance]
      set name [get_full_name $inst]
      if {![dict exists $resized $name] && [string match {BUFx*} [get_property $inst ref_name]]} {
        dict set resized $name [get_property $inst ref_name]
        replace_cell $inst $strongest
      }
    }
  }
  puts "ECO slew drivers: [dict size $resized] buffers to BUFx24"

  repair_timing -setup -setup_margin 5 -repair_tns 100
  repair_timing -hold -hold_margin 8
}

# Legalization moves only the new, resized and moved cells: every other cell is locked around it.
set locked {}
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)] || $before($name) ne [cell_state $inst]} {
    incr touched
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "ECO cells added, resized or moved: $touched"

# Nets to route again
# Every signal wire is removed and detailed routing runs anew from the guides. Routing only the
# 808 nets on the 415 added, resized or moved cells of a first round on full-03, with every other
# wire kept and only those nets given guides, left 23 shorts on M2 between new and kept nets.
# Routing both nets of each short again left the same 23, and the two passes took 39 minutes,
# since each repeats pin access and sweeps the whole block.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
global_route -end_incremental

set drc_report $::env(PNR_DIR)/${stage}_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# Fill and supplies
fill_and_connect
check_placement -verbose

# Views
write_db $::env(PNR_DIR)/${stage}.odb
write_def $::env(PNR_DIR)/${stage}.def
write_logic_netlist $::env(PNR_DIR)/${stage}.v

# Timing after the ECO
extract_corners $::env(PNR_DIR)/${stage}.spef
read_sdc $::env(SDC_FILE)
tee -append -file $report {corner_summary "After ECO"}
tee -append -file $report {report_checks -path_delay max -scenes SS -group_path_count 10 -format summary}
tee -append -file $report {report_checks -path_delay min -scenes FF -group_path_count 10 -format summary}
tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# Violations left
# flow/clock_slew.tcl then adds the clock-pin slew at TT and the total, and the Makefile runs
# another round while the total is above zero.
set left [write_violations_left $drc_report $::env(PNR_DIR)/${stage}_left.txt]
tee -append -file $report [list puts "Violations left: $left"]
