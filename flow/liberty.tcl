# Liberty views, timing corners, extraction, reports and clock-net helpers shared by the stages

# With several corners defined, each call names the timing corner that its files belong to.
proc read_libraries {corner {timing_corner ""}} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set corner_args {}
  if {$timing_corner ne ""} {
    set corner_args [list -corner $timing_corner]
  }
  foreach vt {RVT LVT SLVT} {
    foreach group {AO OA SIMPLE} {
      read_liberty {*}$corner_args $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    read_liberty {*}$corner_args $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty {*}$corner_args $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  read_liberty {*}$corner_args $lib_dir/fakeram_256x128.lib
  read_liberty {*}$corner_args $lib_dir/fakeregfile_64x64.lib
}

# Cells that repair must not pick. SDFL and the plain flops with Q have no place in a full-scan
# design, and the ICGs are only instantiated by the clock gate wrapper.
proc set_flow_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFHQx4* DFFLQ* DHL* DLL*}
}

# Both timing corners: setup at SS, hold at SS and FF
proc read_corners {} {
  define_corners SS FF
  foreach corner {SS FF} {
    read_libraries $corner $corner
  }
}

# Extracted parasitics, written to a SPEF and read into each corner
# The kit has one set of extraction rules.
proc extract_corners {spef} {
  if {![info exists ::process_corner_defined]} {
    define_process_corner -ext_model_index 0 X
    set ::process_corner_defined 1
  }
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
}

proc corner_summary {stage} {
  foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    puts [format "%s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $stage $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
}

# Wire RC of the estimates
# The platform's figures are kept. Against the extraction of run full-03 they give the global
# route 12% more capacitance and 22% more resistance, mostly on short nets (a stub on M2 from each
# pin to its grid point, each pin via counted twice), but the mean slack moves by only 1 to 2 ps
# at hold. The extraction rules' own layer figures left hold as it was and took setup's worst
# cases 20 ps to the optimistic side on high-fanout M2 and M3 nets, because the detailed route has
# twice the V2 and V3 vias that the global route shows.
proc set_flow_wire_rc {} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
}

# Netlist without taps and fillers
proc write_logic_netlist {file} {
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER)} [$master getName]]} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $file
}

# Session of a placement stage: database, slow corner, constraints with ideal clocks
proc open_placed_stage {odb} {
  set_thread_count $::env(NUM_THREADS)
  read_db $odb
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
  read_libraries SS
  read_sdc $::env(SDC_FILE)
  set_flow_wire_rc
  set_flow_dont_use
}

# Session of a stage after the clock tree: database, both corners, constraints with the tree built
proc open_routed_stage {odb} {
  set_thread_count $::env(NUM_THREADS)
  read_db $odb
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
  read_corners
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_flow_wire_rc
}

# Fill and supply connections of a routed block
# Only the plain fillers go in after routing. The decap cells carry M1 obstructions that could
# meet the router's M1 wires. Each gap is filled in the threshold flavour of its neighbours, so
# all three flavours are offered. Every cell that the tree, repair and fill added takes VDD and
# VSS from the rails.
proc fill_and_connect {} {
  set fillers {}
  foreach vt {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  filler_placement $fillers
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# Instance names without the escapes of bus bits
proc plain_name {name} {
  return [string map {\\ ""} $name]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock nets with a sink over a slew limit, at the slow corner
proc slow_clock_nets {limit} {
  set slow {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins -quiet [plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
      if {$pin ne "" && [get_property $pin slew_max] > $limit} {
        lappend slow $net
        break
      }
    }
  }
  return $slow
}

# Driver of a clock net that a split may copy
# Only a buffer with two sinks or more is split. The trunk stays as placed: in run full-03 the
# splits reached it, moved the centre and tap buffers into the south bank row and the root buffer
# 57 um away from the port. A buffer fed from the clock port stays whole too, since its twin would
# hang on the port net, which ran 215 um unbuffered to half the tree in full-03. That half's
# extracted arrival came out about 12 ps later than the estimate, the cause of 78 of the 80 FF
# hold misses after routing.
proc split_driver {net} {
  set driver ""
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  if {$driver eq "" || $sinks < 2 || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    return ""
  }
  if {[regexp {^clock_(root|center|tap_[0-9]+|bank_[0-9]+|middle_[0-9]+)$} [$driver getName]]} {
    return ""
  }
  if {[llength [[[$driver findITerm A] getNet] getBTerms]] > 0} {
    return ""
  }
  return $driver
}

# Split of a buffered clock net along its longer side
# The far half of the sinks gets a twin of the driver, fed from the driver's own input net and
# placed at that half's centre, and the driver moves to the centre of the rest.
proc split_clock_net {net prefix} {
  set block [ord::get_db_block]
  set driver [split_driver $net]
  if {$driver eq ""} {
    return 0
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set box [$net getTermBBox]
  set axis [expr {([$box xMax] - [$box xMin]) >= ([$box yMax] - [$box yMin]) ? 0 : 1}]
  set sorted [lsort -integer -index 1 [lmap iterm $sinks {list $iterm [lindex [center [$iterm getInst]] $axis]}]]
  set half [expr {[llength $sorted] / 2}]
  set near [lmap pair [lrange $sorted 0 [expr {$half - 1}]] {lindex $pair 0}]
  set far [lmap pair [lrange $sorted $half end] {lindex $pair 0}]
  set input_net [[$driver findITerm A] getNet]
  set number [incr ::clock_splits]
  set twin [odb::dbInst_create $block [$driver getMaster] ${prefix}_$number]
  [$twin findITerm A] connect $input_net
  set twin_net [odb::dbNet_create $block ${prefix}_${number}_net]
  $twin_net setSigType CLOCK
  [$twin findITerm Y] connect $twin_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $twin_net
  }
  foreach {inst group} [list $driver $near $twin $far] {
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [center [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set master [$inst getMaster]
    $inst setLocation [expr {$sum_x / [llength $group] - [$master getWidth] / 2}] \
      [expr {$sum_y / [llength $group] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
  return 1
}
set ::clock_splits 0

# Arrival of a rising clock edge at a pin in one corner, in ps
proc clock_arrival {pin_name corner} {
  set pin [get_pins $pin_name]
  sta::find_timing
  set arrival ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] eq $corner && [string match "*clock prop*" [$path tag]]} {
      set arrival [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  return $arrival
}

proc mean_arrival {pin_names corner} {
  set sum 0.0
  set count 0
  foreach pin_name $pin_names {
    set arrival [clock_arrival $pin_name $corner]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

# Violations left on the extracted block, written to a file as one count a kind
# Clock-pin slew is judged where sign-off judges it, at TT, in a session of its own
# (flow/clock_slew.tcl), which adds its count and the total to this file. Fanout is not counted,
# since sta::max_fanout_violation_count crashes in this build. The reports list it.
proc write_violations_left {drc_report file_name} {
  set file [open $drc_report]
  set routing [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  set left [dict create \
    setup [sta::endpoint_violation_count max] \
    hold [sta::endpoint_violation_count min] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    routing $routing]
  set file [open $file_name w]
  dict for {kind count} $left {
    puts $file "$kind $count"
  }
  close $file
  return $left
}
