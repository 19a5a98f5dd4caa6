# Clock tree: a trunk along the middle strip, a branch into each bank channel

set_thread_count $::env(NUM_THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(PNR_DIR)/3_place.odb

# Corners
source $platform/liberty_suppressions.tcl
source flow/liberty.tcl
read_corners
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_flow_dont_use

# The platform's clock estimate is 51 ohm/um. The tree is routed on M4 to M7, and M5 is close
# to their mean.
set_wire_rc -clock -layer M5

set db [ord::get_db]
set block [ord::get_db_block]

proc microns {value} {
  return [expr {$value / 1000.0}]
}

# Banks by query
# The bank index is the generate index of dir_bank. The north row lies above the die's middle.
set die [$block getDieArea]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set bank_macros [dict create]
set record_macros {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "fakeram_256x128"} {
    if {![regexp {bank\[([0-9]+)\]} [plain_name [$inst getName]] -> bank]} {
      error "no bank index in [$inst getName]"
    }
    dict lappend bank_macros $bank $inst
  } elseif {$master_name eq "fakeregfile_64x64"} {
    lappend record_macros $inst
  }
}

# Middle strip and bank columns
# A column is one north bank over one south bank. Its channel centre is where the branches rise,
# and its edges are the backs of its outer macros.
set middle_low 0
set middle_high [$die yMax]
set channels [dict create]
dict for {bank macros} $bank_macros {
  set west [lindex [lsort -integer -index 0 [lmap m $macros {list [[$m getBBox] xMin] $m}]] 0 1]
  set east [lindex [lsort -integer -index 0 [lmap m $macros {list [[$m getBBox] xMin] $m}]] 1 1]
  set channel_x [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]
  if {[[$west getBBox] yMin] > $die_middle} {
    set middle_high [expr {min($middle_high, [[$west getBBox] yMin])}]
    set row north
  } else {
    set middle_low [expr {max($middle_low, [[$west getBBox] yMax])}]
    set row south
  }
  dict set channels $bank [list $row $channel_x [[$west getBBox] xMin] [[$east getBBox] xMax]]
}
set trunk_y [expr {($middle_low + $middle_high) / 2}]
set columns {}
dict for {bank channel} $channels {
  lassign $channel row channel_x west_x east_x
  if {$row eq "north"} {
    lappend columns [list $channel_x $west_x $east_x $bank]
  }
}
set columns [lsort -integer -index 0 $columns]
dict for {bank channel} $channels {
  lassign $channel row channel_x
  if {$row eq "south"} {
    set index [lsearch -integer -index 0 $columns $channel_x]
    if {$index < 0} {
      error "bank $bank has no north bank above its channel"
    }
    lset columns $index [concat [lindex $columns $index] $bank]
  }
}
puts [format "Middle strip %.3f to %.3f um, trunk at y %.3f um" \
  [microns $middle_low] [microns $middle_high] [microns $trunk_y]]

proc column_of {x} {
  global columns
  set index 0
  foreach column [lrange $columns 0 end-1] {
    set next [lindex $columns [expr {$index + 1}]]
    if {$x < ([lindex $column 2] + [lindex $next 1]) / 2} {
      return $index
    }
    incr index
  }
  return $index
}

# Macro clock pins
# They come off the clock before the tree is built, so that the builder does not give them a
# macro tree of their own. They are hung on their bank's branch afterwards.
set core_clock_net [[$block findBTerm core_clk] getNet]
set macro_clock_pins {}
foreach iterm [$core_clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clock_pins $iterm
  }
}
foreach iterm $macro_clock_pins {
  $iterm disconnect
}
puts "Macro clock pins taken off core_clk: [llength $macro_clock_pins]"

# Trunk
# The port is at the west end of the middle strip. A root buffer there drives the trunk east to
# the centre buffer, which drives one tap at each column's channel mouth, so every column is the
# same two trunk buffers from the root. Each tap drives a branch north, a branch south and the
# middle strip's sinks in its column.
proc add_clock_buffer {name master_name x y input_net} {
  global db block
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  return $output_net
}

set port_y [lindex [center [lindex [[$block findBTerm core_clk] getBPins] 0]] 1]
set center_x [lindex [lindex $columns [expr {[llength $columns] / 2}]] 0]
set root_net [add_clock_buffer clock_root BUFx16f_ASAP7_75t_L 3000 $port_y $core_clock_net]
set center_net [add_clock_buffer clock_center BUFx16f_ASAP7_75t_L $center_x $trunk_y $root_net]

# Column taps and their branches
set tap_nets [dict create]
set index 0
foreach column $columns {
  lassign $column channel_x west_x east_x north_bank south_bank
  set column_net [add_clock_buffer clock_tap_$index BUFx12f_ASAP7_75t_L $channel_x $trunk_y $center_net]
  dict set tap_nets $index north [add_clock_buffer clock_bank_$north_bank BUFx12f_ASAP7_75t_L \
    $channel_x [expr {$middle_high - 1500}] $column_net]
  dict set tap_nets $index south [add_clock_buffer clock_bank_$south_bank BUFx12f_ASAP7_75t_L \
    $channel_x [expr {$middle_low + 1500}] $column_net]
  dict set tap_nets $index middle [add_clock_buffer clock_middle_$index BUFx12f_ASAP7_75t_L \
    $channel_x [expr {$trunk_y + 3000}] $column_net]
  incr index
}

# Sinks to branches
# A sink above the middle strip goes on its column's north branch, which runs up the bank channel
# to the north strip, one below it on the south branch, and the rest on the column's middle tap.
set moved 0
foreach iterm [$core_clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst getName] eq "clock_root"} {
    continue
  }
  lassign [center $inst] x y
  set column [column_of $x]
  if {$y >= $middle_high} {
    set branch north
  } elseif {$y <= $middle_low} {
    set branch south
  } else {
    set branch middle
  }
  $iterm disconnect
  $iterm connect [dict get $tap_nets $column $branch]
  incr moved
}
puts "Clock sinks moved to the branches: $moved"

# Clock gates
# Each gate drives the root of its own subtree, which the builder places at the centre of the
# gated registers. In run signoff-01 a gate's net reached 137 ps of slew at SS on such a wire,
# and registers behind it read up to 79 ps at TT against sign-off's 60. The gates are sized up
# from the synthesized ICGx1 to ICGx3 before the tree is built. Legalization follows the tree.
set gate_master [$db findMaster ICGx3_ASAP7_75t_R]
set gates_sized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate_master
    incr gates_sized
  }
}
puts "Clock gates sized to ICGx3: $gates_sized"

# Tree below the branches
# The builder gets the branch nets and every gated clock net by name, so that it leaves the trunk
# above them as placed. A gated net that is not named gets no tree. reg_clk gets its own small
# tree in the same call.
set clock_nets {}
dict for {column branches} $tap_nets {
  dict for {branch net} $branches {
    lappend clock_nets [$net getName]
  }
}
lappend clock_nets [[[$block findBTerm reg_clk] getNet] getName]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set tree_args [list -buf_list {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_enable -apply_ndr none -dont_use_dummy_load \
  -clk_nets [join $clock_nets " "]]
clock_tree_synthesis {*}$tree_args

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Slow clock nets
# The builder's clusters reach 25 um with 19 registers, or 97 um with 6, and in run signoff-01
# 84 clock pins on such nets read up to 79 ps of slew at TT against sign-off's 60. A buffered
# clock net whose worst sink slew at SS, on these estimates, exceeds clock_slew_limit is split in
# two, up to three rounds. The trunk is left as placed (split_driver in flow/liberty.tcl refuses
# its buffers). In run full-03 the splits reached it, moved the centre and tap buffers into the
# south bank row and the root buffer 57 um away from the port, and put 37 fF on the port's net.
set clock_slew_limit 55.0
for {set round 1} {$round <= 3} {incr round} {
  set slow [slow_clock_nets $clock_slew_limit]
  set split 0
  foreach net $slow {
    incr split [split_clock_net $net clock_split]
  }
  estimate_parasitics -placement
  puts "Clock slew round $round: [llength $slow] nets over $clock_slew_limit ps at SS, $split split"
  if {$split == 0} {
    break
  }
}

# Nets of a branch's tree above its clock gates
proc branch_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        set nets [concat $nets [branch_nets [$output getNet]]]
      }
    }
  }
  return $nets
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    }
  }
  return ""
}

# Macro clocks
# A fakeram_256x128 input has 50 ps of hold, and a flop's clock-to-output at FF is about 27 ps.
# The write data, 128 of a directory macro's 138 inputs, comes straight from the write_word
# flops, so each macro is clocked macro_lead ahead of the earliest flop that drives its largest
# input bus, at FF. That is 50 - 27 + 8 ps of hold uncertainty, the 15 ps hold margin of the
# repair below, and 9 ps for the derates on the clock paths below their common branch. The
# flop-to-macro paths have setup slack to give, and the read paths gain the same.
# The macros have a typical view only, so their clock-to-output does not grow at SS while the
# tree's delay does, and the read data into the LK flops loses hold at SS as a macro moves ahead.
# A macro therefore moves no further ahead than leaves its read data the hold margin at SS.
# Where the two bounds cross, it sits half way between them.
# Each macro has its own BUFx12f beside the clock pin (a BUFx6f left the record macros at 58 ps
# of clock slew at TT in run signoff-01), fed from the net of its branch whose arrival comes
# nearest to the target. Arrivals are read only after the parasitics of the new nets are
# estimated: in run full-03 they were read before, and the macros came 11 to 37 ps (FF) later
# than planned.
set macro_lead 55.0
set hold_margin 15.0

# Macro buffers onto the candidate net whose arrival comes nearest to a target
proc feed_macro_buffers {buffers candidates target} {
  set best ""
  foreach candidate $candidates {
    lassign $candidate net arrival
    set error [expr {abs($arrival - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  foreach buffer $buffers {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $best
  }
  estimate_parasitics -placement
  return $best
}

# Worst hold slack at SS on paths from a set of pins
# The slack is taken at once, because the next timing update frees the path ends.
proc hold_slack_from {pins} {
  set paths [find_timing_paths -from [get_pins $pins] -path_delay min -corner SS -group_path_count 1]
  return [get_property [lindex $paths 0] slack]
}

proc hang_macros {label macros branch_net} {
  global db block macro_lead hold_margin macro_clock_pins

  # Largest input bus and the outputs
  set buses [dict create]
  set outputs {}
  foreach macro $macros {
    foreach iterm [$macro getITerms] {
      if {[$iterm getNet] eq "NULL" || [lsearch $macro_clock_pins $iterm] >= 0} {
        continue
      }
      set pin [plain_name [$macro getName]]/[[$iterm getMTerm] getName]
      if {[$iterm isInputSignal]} {
        dict lappend buses [regsub {\[[0-9]+\]$} [[$iterm getMTerm] getName] ""] $pin
      } elseif {[$iterm isOutputSignal]} {
        lappend outputs $pin
      }
    }
  }
  set data_pins {}
  dict for {bus pins} $buses {
    if {[llength $pins] > [llength $data_pins]} {
      set data_pins $pins
    }
  }
  set launch_pins {}
  foreach inst [get_fanin -to [get_pins $data_pins] -flat -startpoints_only -only_cells] {
    set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
    if {[llength $clock_pin]} {
      lappend launch_pins [get_full_name $clock_pin]
    }
  }
  set launch [tcl::mathfunc::min {*}[lmap pin $launch_pins {clock_arrival $pin FF}]]
  set latest [expr {$launch - $macro_lead}]

  # One buffer for each macro, placed at its clock pin and fed first from the branch net
  set buffers {}
  foreach macro $macros {
    set name clock_macro_[string map {. _ [ "" ] ""} [plain_name [$macro getName]]]
    regsub {_macro$} $name "" name
    set macro_pins {}
    foreach iterm $macro_clock_pins {
      if {[$iterm getInst] eq $macro} {
        lappend macro_pins $iterm
      }
    }
    lassign [[lindex $macro_pins 0] getAvgXY] found pin_x pin_y
    set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] $name]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $branch_net
    set output_net [odb::dbNet_create $block ${name}_net]
    $output_net setSigType CLOCK
    [$buffer findITerm Y] connect $output_net
    foreach iterm $macro_pins {
      $iterm connect $output_net
    }
    lappend buffers $buffer
  }
  estimate_parasitics -placement
  set macro_pins [lmap buffer $buffers {string cat [plain_name [$buffer getName]]/Y}]

  # The buffer's own delay, measured once, then the net of the branch nearest to a target. The
  # macro buffers' own nets hang on the branch too and are no candidates: fed from its own output,
  # bank 1's east buffer closed a loop and left its macro unclocked in run cts-03.
  set buffer_delay [expr {[clock_arrival [lindex $macro_pins 0] FF] - [clock_arrival [driver_pin $branch_net] FF]}]
  set own_nets [lmap buffer $buffers {[$buffer findITerm Y] getNet}]
  set candidates {}
  foreach net [branch_nets $branch_net] {
    if {[lsearch -exact $own_nets $net] >= 0} {
      continue
    }
    set arrival [clock_arrival [driver_pin $net] FF]
    if {$arrival ne ""} {
      lappend candidates [list $net [expr {$arrival + $buffer_delay}]]
    }
  }
  set best [feed_macro_buffers $buffers $candidates $latest]

  # Read data hold at SS
  set read_slack [hold_slack_from $outputs]
  set arrival_ff [mean_arrival $macro_pins FF]
  set ratio [expr {[mean_arrival $macro_pins SS] / $arrival_ff}]
  set earliest [expr {$arrival_ff - ($read_slack - $hold_margin) / $ratio}]
  if {$earliest > $latest} {
    set best [feed_macro_buffers $buffers $candidates [expr {($earliest + $latest) / 2}]]
  }

  set read_slack [hold_slack_from $outputs]
  puts [format "%s: macros at %.1f ps (FF) and %.1f ps (SS), bounds %.1f to %.1f ps (FF), earliest write data flop %.1f ps (FF), read data hold at SS %.1f ps, from net %s" \
    $label [mean_arrival $macro_pins FF] [mean_arrival $macro_pins SS] $earliest $latest $launch \
    $read_slack [$best getName]]
}

dict for {bank macros} $bank_macros {
  set index [column_of [lindex [center [lindex $macros 0]] 0]]
  set branch [lindex [dict get $channels $bank] 0]
  hang_macros "bank $bank" $macros [dict get $tap_nets $index $branch]
}
set record_column [column_of [lindex [center [lindex $record_macros 0]] 0]]
hang_macros "records" $record_macros [dict get $tap_nets $record_column middle]

# Port registers
# Sign-off holds the registers on port paths within 5% of the period (58.8 ps) of the mean clock
# arrival at every corner. They are ungated, so they hang on shallower branches than the queue
# and table entries behind the clock gates, and in run signoff-01 they came up to 108 ps early at
# SS (ingress1.in_slot[9]_reg at 223 ps against a mean of 331). Their hold paths into the gated
# entries were the func hold misses at FF of that run too. So each leaf net's port registers are
# moved, one buffer stage at a time, onto a short chain of their own until they arrive no more
# than port_lead ahead of the mean. The reg_clk port registers, the scan ports and the test
# controls are left as they are: their limit is 500 ps.
set port_lead 30.0
set port_stage BUFx4f_ASAP7_75t_L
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
set port_regs [dict create]
foreach inst [concat \
    [get_fanout -from $port_inputs -flat -endpoints_only -only_cells] \
    [get_fanin -to $port_outputs -flat -startpoints_only -only_cells]] {
  set name [get_full_name $inst]
  set clock_pin [get_pins -quiet $name/CLK]
  if {[llength $clock_pin] && ![string match ICG* [get_property $inst ref_name]]} {
    dict set port_regs [get_full_name $clock_pin] [[sta::sta_to_db_inst $inst] findITerm CLK]
  }
}

proc core_register_pins {} {
  set pins {}
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {![string match *.macro/* $name]} {
      lappend pins $name
    }
  }
  return $pins
}
set register_pins [core_register_pins]
set register_mean [mean_arrival $register_pins SS]
puts [format "Port registers on core_clk: %d, register mean at SS %.1f ps" [dict size $port_regs] $register_mean]

set port_buffers 0
for {set stage 1} {$stage <= 10} {incr stage} {
  # Early port registers by leaf net
  set early [dict create]
  dict for {pin iterm} $port_regs {
    set arrival [clock_arrival $pin SS]
    if {$arrival ne "" && $arrival < $register_mean - $port_lead} {
      dict lappend early [[$iterm getNet] getName] $iterm
    }
  }
  if {[dict size $early] == 0} {
    break
  }
  # One stage for each group, placed at its registers' centre and fed from their present net
  set count 0
  dict for {net_name iterms} $early {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [center [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $iterms]}]
    set y [expr {$sum_y / [llength $iterms]}]
    set name port_delay_[incr port_buffers]
    set output_net [add_clock_buffer $name $port_stage $x $y [[lindex $iterms 0] getNet]]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $output_net
    }
    incr count [llength $iterms]
  }
  estimate_parasitics -placement
  puts "Port register stage $stage: $count registers on [dict size $early] nets moved one buffer later"
}
set port_arrivals [lsort -real [lmap pin [dict keys $port_regs] {clock_arrival $pin SS}]]
puts [format "Port registers at SS after %d buffers: %.1f to %.1f ps, register mean %.1f ps" \
  $port_buffers [lindex $port_arrivals 0] [lindex $port_arrivals end] [mean_arrival $register_pins SS]]

# Budgets from the built tree
# With the tree built the SDC counts the port budgets from the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
detailed_placement

estimate_parasitics -placement
set report $::env(PNR_DIR)/4_cts_timing.rpt
tee -file $report {report_clock_skew}
tee -append -file $report {report_clock_latency}

# Register clock latency
# report_clock_skew also counts the clock gates, whose clock pins lead their registers by design,
# so the spread is given over the core_clk registers alone.
proc register_latency {stage} {
  foreach corner {SS FF} {
    set arrivals {}
    foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
      set name [get_full_name $pin]
      if {![string match *.macro/* $name]} {
        lappend arrivals [clock_arrival $name $corner]
      }
    }
    set arrivals [lsort -real [lsearch -all -inline -not $arrivals ""]]
    set count [llength $arrivals]
    set sum 0.0
    foreach arrival $arrivals {
      set sum [expr {$sum + $arrival}]
    }
    puts [format "%s %s: %d registers, latency min %.1f mean %.1f max %.1f ps, 5%% to 95%% %.1f to %.1f ps" \
      $stage $corner $count [lindex $arrivals 0] [expr {$sum / $count}] [lindex $arrivals end] \
      [lindex $arrivals [expr {int(0.05 * $count)}]] [lindex $arrivals [expr {int(0.95 * $count)}]]]
  }
}

tee -append -file $report {register_latency "Tree"}
tee -append -file $report {corner_summary "Before repair"}

# Repair
# Setup is met at SS and hold at both corners. The hold margin covers the difference between
# these estimates and the extracted layout.
set cells_before [llength [$block getInsts]]
repair_timing -setup -repair_tns 100
set cells_after_setup [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_buffers [expr {[llength [$block getInsts]] - $cells_after_setup}]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
tee -append -file $report {corner_summary "After repair"}
set added "Cells added by setup repair: [expr {$cells_after_setup - $cells_before}], hold buffers: $hold_buffers"
tee -append -file $report [list puts $added]
tee -append -file $report {register_latency "After repair"}
tee -append -file $report {report_clock_skew}
tee -append -file $report {report_checks -path_delay max -scenes SS -group_path_count 10 -format summary}
tee -append -file $report {report_checks -path_delay min -scenes FF -group_path_count 10 -format summary}
tee -append -file $report {report_checks -path_delay max -scenes SS -fields {slew cap fanout} -format full_clock_expanded}
tee -append -file $report {report_checks -path_delay min -scenes FF -format full_clock_expanded}
tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}

write_db $::env(PNR_DIR)/4_cts.odb
