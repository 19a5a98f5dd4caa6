# Timing ECO round on the routed block: repair on extracted parasitics, then route again from
# the guides

source flow/liberty.tcl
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
# A round either splits clock nets or repairs timing, never both. A split net has no wires, and
# so no parasitics, until the round has routed it: in rel-f the same round's hold repair read
# bank 1's lookup registers up to 25 ps earlier than routed and left them at -21.5 ps. The list
# comes from the stage before (flow/clock_slew.tcl): clock nets with a register clock pin over the
# limit at TT. Where a split can mend one of them, the round splits every such net as in the tree
# stage and repairs only slew and capacitance; the next round repairs timing on the extracted
# parasitics of every net. Otherwise the round repairs slew, setup and hold.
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
    lappend split_nets $net
  }
}
set slow_clock_nets 0
with_output_to_variable slew_report {report_check_types -max_slew -violators}
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin_name]]]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [split_driver $net] ne "" && $net ni $split_nets} {
    lappend split_nets $net
    incr slow_clock_nets
  }
}
if {[llength $split_nets] > 0} {
  set split 0
  foreach net $split_nets {
    incr split [split_clock_net $net clock_split_${stage}]
  }
  puts "ECO round of clock splits: [llength $listed] clock nets over the limit at TT, $slow_clock_nets more over the slew limit, $split split"
  repair_design -slew_margin 15 -cap_margin 10
} else {
  puts "ECO round of timing repair: [llength $listed] clock nets over the limit at TT, none that a split can mend"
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
