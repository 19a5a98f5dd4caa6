# Scan chains: 16 chains by placement, reg_clk flops on a chain of their own
# Sourced by place.tcl after global placement.

set block [ord::get_db_block]
set chain_count 16

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_repeater {master_name} {
  return [regexp {^(BUF|INV|HB)} $master_name]
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^ICG} $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Flop that drives a net through buffers and inverters only
proc source_flop {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DFF)} $master_name]} {
      return $inst
    }
    if {![is_repeater $master_name]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# Scan flops by clock
set flops [dict create]
set clock_of [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock ne "core_clk" && $clock ne "reg_clk"} {
    error "[$inst getName] is clocked from '$clock', not from core_clk or reg_clk"
  }
  dict lappend flops $clock $inst
  dict set clock_of $inst $clock
}

# Flops fed from the other clock
# A flop fed straight from a flop of the other clock, or from an async reset flop, is treated as a
# synchronizer's first stage: its chain successor is its own second stage, so it drives nothing
# else, and no chain ends on it. Held data loaded under a clock gate (reg_rdata) is caught too,
# which costs nothing.
set second_stage [dict create]
dict for {flop clock} $clock_of {
  set source [source_flop [[$flop findITerm D] getNet]]
  if {$source eq "NULL"} {
    continue
  }
  if {[regexp {^DFFASRHQN} [[$source getMaster] getName]] || ([dict exists $clock_of $source] && [dict get $clock_of $source] ne $clock)} {
    dict set second_stage $flop ""
  }
}
dict for {flop clock} $clock_of {
  set source [source_flop [[$flop findITerm D] getNet]]
  if {[dict exists $second_stage $source] && [dict get $clock_of $source] eq $clock} {
    dict set second_stage $source $flop
  }
}
puts "fed from the other clock: [join [lmap flop [dict keys $second_stage] {plain_name [$flop getName]}] {, }]"

# Order by placement
# A serpentine over rows of 5 um bands, west to east and back, cut into chains of equal length.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [center $inst] x y
    set band [expr {$y / 5000}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Flops that share a clock net stay together, because the tree gives gated and ungated branches
# different latencies: a chain that hopped between them at every flop needed over 11,000 hold
# buffers after the clock tree. Groups follow the serpentine by their centres.
proc grouped_serpentine {insts} {
  set groups [dict create]
  foreach inst $insts {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {name members} $groups {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign [center $member] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $members]}]
    set band [expr {$sum_y / [llength $members] / 5000}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $members]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered {*}[serpentine [lindex $item 2]]
  }
  return $ordered
}

proc split_even {insts parts} {
  set chains {}
  set total [llength $insts]
  set start 0
  for {set i 0} {$i < $parts} {incr i} {
    set end [expr {($i + 1) * $total / $parts}]
    lappend chains [lrange $insts $start [expr {$end - 1}]]
    set start $end
  }
  return $chains
}

# The reg_clk flops fill the last chain, as the constraints expect, and the core_clk flops share
# the other fifteen.
set core_flops [dict get $flops core_clk]
set reg_flops [dict get $flops reg_clk]
if {[llength $reg_flops] * ($chain_count - 1) > [llength $core_flops]} {
  error "[llength $reg_flops] reg_clk flops make a chain longer than the core_clk chains"
}
set chains [split_even [grouped_serpentine $core_flops] [expr {$chain_count - 1}]]
lappend chains [grouped_serpentine $reg_flops]

# Second stages follow their first stage
proc keep_stages_together {chain} {
  global second_stage
  dict for {first second} $second_stage {
    set second_at [lsearch -exact $chain $second]
    if {$second eq "" || [lsearch -exact $chain $first] < 0 || $second_at < 0} {
      continue
    }
    set chain [lreplace $chain $second_at $second_at]
    set chain [linsert $chain [expr {[lsearch -exact $chain $first] + 1}] $second]
  }
  # The last flop that is no first stage goes to the end. Swapping only the last two looped for
  # ever where a chain ended on two first stages.
  set last [llength $chain]
  while {$last > 0 && [dict exists $second_stage [lindex $chain [expr {$last - 1}]]]} {
    incr last -1
  }
  if {$last > 0 && $last < [llength $chain]} {
    set flop [lindex $chain [expr {$last - 1}]]
    set chain [concat [lreplace $chain [expr {$last - 1}] [expr {$last - 1}]] [list $flop]]
  }
  return $chain
}

# Stitch
# SDFH has only QN, so each SI takes the previous flop's QN and the data inverts at every flop.
# The scan outputs leave their constant driver of the RTL for the last QN of each chain.
proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[plain_name [$inst getName]]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

set old_outputs {}
set chain_file [open $::env(PNR_DIR)/scan_chains.txt w]
puts $chain_file "# chain position clock instance (SI of each flop is the QN of the one before it)"
for {set i 0} {$i < $chain_count} {incr i} {
  set chain [keep_stages_together [lindex $chains $i]]
  lassign [center [lindex $chain 0]] first_x
  lassign [center [lindex $chain end]] last_x
  if {$last_x < $first_x} {
    set chain [keep_stages_together [lreverse $chain]]
  }

  set scan_in [$block findBTerm "scan_in\[$i\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $net
  }
  set position 0
  foreach flop $chain {
    [$flop findITerm SI] connect $net
    set net [output_net $flop]
    puts $chain_file "$i $position [dict get $clock_of $flop] [plain_name [$flop getName]]"
    incr position
  }

  set scan_out [$block findBTerm "scan_out\[$i\]"]
  if {[$scan_out getNet] ne "NULL"} {
    lappend old_outputs [$scan_out getNet]
    $scan_out disconnect
  }
  $scan_out connect $net
  puts [format "scan chain %2d: %4d flops on %s" $i [llength $chain] [dict get $clock_of [lindex $chain 0]]]
}
close $chain_file

# Constant drivers that now drive nothing
foreach net [lsort -unique $old_outputs] {
  if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [net_driver $net]
    if {$driver ne "NULL" && [regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
    }
  }
}

foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    error "[$inst getName] has no scan input"
  }
}
