# Floorplan and scan targets on the placed block (fails on a copy with one macro rotated: make check-floorplan-fault)

set odb $::env(CHECK_ODB)
read_db $odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set misses {}

proc miss {text} {
  global misses
  lappend misses $text
  puts "MISS $text"
}

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

proc box_area {box} {
  return [expr {double([$box dx]) * [$box dy]}]
}

# Utilization at the first placement, 52% of the core
set used 0.0
foreach inst [$block getInsts] {
  set used [expr {$used + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
}
set utilization [expr {100.0 * $used / [box_area $core]}]
puts [format "utilization %.1f%%" $utilization]
if {abs($utilization - 52.0) > 3.0} {
  miss [format "utilization %.1f%% is not within 3 points of 52%%" $utilization]
}

# Outline fixed at RTL freeze
source flow/outlines.tcl
set top [$block getName]
if {![dict exists $outlines $top]} {
  miss "no fixed outline for $top"
} else {
  lassign [dict get $outlines $top] width height
  if {[$die xMin] != 0 || [$die yMin] != 0 || [$die dx] != $width || [$die dy] != $height} {
    miss [format "die %.3f x %.3f um at %.3f %.3f, fixed outline %.3f x %.3f um at the origin" \
      [expr {[$die dx] / 1000.0}] [expr {[$die dy] / 1000.0}] [expr {[$die xMin] / 1000.0}] \
      [expr {[$die yMin] / 1000.0}] [expr {$width / 1000.0}] [expr {$height / 1000.0}]]
  }
}

# Outline, taller north-south than wide, 1:1 to 1.25:1
set ratio [expr {double([$die dy]) / [$die dx]}]
puts [format "die %.3f x %.3f um, height/width %.3f" [expr {[$die dx] / 1000.0}] [expr {[$die dy] / 1000.0}] $ratio]
if {$ratio < 1.0 || $ratio > 1.25} {
  miss [format "height over width %.3f is outside 1 to 1.25" $ratio]
}

# Macros: inside the die, on the grid, apart, oriented and facing their channel
set grid [$tech getManufacturingGrid]
set m4_tracks [dict create]
foreach y [[$block findTrackGrid [$tech findLayer M4]] getGridY] {
  dict set m4_tracks $y 1
}
set macros {}
set banks [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [plain_name [$inst getName]]
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    miss "$name lies outside the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    miss "$name is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
    miss "$name is not fixed"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {![dict exists $m4_tracks [expr {([$pin yMin] + [$pin yMax]) / 2}]]} {
      miss "$name pin [[$iterm getMTerm] getName] is off the M4 tracks"
      break
    }
  }
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    if {![regexp {bank[^\[/.]*\[([0-9]+)\]} $name -> bank]} {
      miss "$name has no bank index"
      continue
    }
    dict lappend banks $bank $inst
  }
}
foreach a $macros {
  foreach b $macros {
    if {$a ne $b && [string compare [$a getName] [$b getName]] < 0} {
      set x [expr {min([[$a getBBox] xMax], [[$b getBBox] xMax]) - max([[$a getBBox] xMin], [[$b getBBox] xMin])}]
      set y [expr {min([[$a getBBox] yMax], [[$b getBBox] yMax]) - max([[$a getBBox] yMin], [[$b getBBox] yMin])}]
      if {$x > 0 && $y > 0} {
        miss "[plain_name [$a getName]] overlaps [plain_name [$b getName]]"
      }
    }
  }
}

# Side of a macro's signal pins and height of its address pins, from the placed pin shapes
proc pin_side {inst} {
  set box [$inst getBBox]
  set pin [[$inst findITerm addr_in\[0\]] getBBox]
  set side [expr {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax] ? "west" : "east"}]
  set end [expr {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax] ? "south" : "north"}]
  return [list $side $end]
}

set bank_count [dict size $banks]
set north_banks [expr {($bank_count + 1) / 2}]
set north_y {}
set south_y {}
dict for {bank rams} $banks {
  if {[llength $rams] != 2} {
    miss "bank $bank has [llength $rams] macros"
    continue
  }
  lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $rams] west east
  if {$bank < $north_banks} {
    set expected {R180 MX}
    set address_end south
    lappend north_y [[$west getBBox] yMin]
  } else {
    set expected {MY R0}
    set address_end north
    lappend south_y [[$west getBBox] yMin]
  }
  if {[list [$west getOrient] [$east getOrient]] ne $expected} {
    miss "bank $bank orientation [$west getOrient] [$east getOrient], expected $expected"
  }
  if {[pin_side $west] ne [list east $address_end] || [pin_side $east] ne [list west $address_end]} {
    miss "bank $bank macros do not face their channel with the address pins at the $address_end (orientation)"
  }
}
if {[llength $north_y] && [llength $south_y] && [tcl::mathfunc::min {*}$north_y] <= [tcl::mathfunc::max {*}$south_y]} {
  miss "the north bank row is not north of the south bank row"
}
puts "$bank_count banks, [llength $macros] macros"

# Keep-outs: no row and no cell within 2 um of a macro
set keep 2000
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $keep + 1}]
  set y0 [expr {[$box yMin] - $keep + 1}]
  set x1 [expr {[$box xMax] + $keep - 1}]
  set y1 [expr {[$box yMax] + $keep - 1}]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $x1 && [$area xMax] > $x0 && [$area yMin] < $y1 && [$area yMax] > $y0} {
      miss "row [$row getName] enters the keep-out of [plain_name [$inst getName]]"
      break
    }
  }
}

# Pins: north, south and west by interface, none on the east, buses in bit order
proc expected_side {name} {
  if {[regexp {^(req|rsp)[01]_} $name]} {
    return north
  }
  if {[regexp {^(inv|ack[01])_} $name]} {
    return south
  }
  if {[regexp {^(core_clk|core_rst_n|reg_|scan_|test_mode)} $name]} {
    return west
  }
  return none
}

set pin_position [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    miss "port $name has no placed pin"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set side east
  if {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  }
  if {$side ne [expected_side $name]} {
    miss "port $name is on the $side edge, expected [expected_side $name]"
  }
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
    set along [expr {$side eq "west" ? [$box yMin] : [$box xMin]}]
    dict set pin_position $bus $bit $along
  }
}
dict for {bus bits} $pin_position {
  set last -1
  for {set bit 0} {[dict exists $bits $bit]} {incr bit} {
    if {[dict get $bits $bit] <= $last} {
      miss "$bus is not in bit order at bit $bit"
      break
    }
    set last [dict get $bits $bit]
  }
}

# Scan chains: 16 from scan_in[i] to scan_out[i], the core_clk chains balanced, reg_clk flops alone on chain 15
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    if {[regexp {^ICG} [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_repeater $driver]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Scan flops and scan outputs reached from a net through buffers
proc scan_loads {net} {
  set flops {}
  set ports {}
  if {$net eq "NULL"} {
    return [list $flops $ports]
  }
  foreach bterm [$net getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
      lappend ports [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend flops $inst
    } elseif {[is_repeater $inst] && $pin eq "A"} {
      lassign [scan_loads [[$inst findITerm Y] getNet]] more_flops more_ports
      set flops [concat $flops $more_flops]
      set ports [concat $ports $more_ports]
    }
  }
  return [list $flops $ports]
}

set on_chain [dict create]
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  lassign [scan_loads [$scan_in getNet]] flops ports
  set length 0
  set clocks [dict create]
  while {[llength $flops] == 1 && [llength $ports] == 0} {
    set flop [lindex $flops 0]
    if {[dict exists $on_chain $flop]} {
      miss "chain $chain runs into a loop"
      break
    }
    dict set on_chain $flop $chain
    dict set clocks [clock_port [[$flop findITerm CLK] getNet]] 1
    incr length
    lassign [scan_loads [[$flop findITerm QN] getNet]] flops ports
  }
  if {[llength $flops] != 0 || $ports ne [list "scan_out\[$chain\]"]} {
    miss "chain $chain does not end on scan_out\[$chain\] after $length flops"
  }
  set expected [expr {$chain == 15 ? "reg_clk" : "core_clk"}]
  if {[dict keys $clocks] ne [list $expected]} {
    miss "chain $chain holds flops of [dict keys $clocks], expected $expected only"
  }
  lappend lengths $length
}
set core_lengths [lrange $lengths 0 14]
puts "scan chains: $lengths"
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
  miss "core_clk chains are unbalanced: $core_lengths"
}
if {[lindex $lengths 15] > [tcl::mathfunc::max {*}$core_lengths]} {
  miss "the reg_clk chain is longer than the core_clk chains"
}
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]] && ![dict exists $on_chain $inst]} {
    miss "scan flop [plain_name [$inst getName]] is on no chain"
    break
  }
}

# Routing layers: signals on M2 to M7, M8 and M9 left to the power mesh
set top_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
puts "signal routing layers up to $top_layer"
if {$top_layer ne "M7"} {
  miss "top signal routing layer is $top_layer, expected M7"
}

if {[llength $misses]} {
  puts "check_floorplan: [llength $misses] misses in $odb"
  exit 1
}
puts "check_floorplan: $odb meets the floorplan and scan targets"
