# Floorplan: outline from the netlist area, bank rows, record macros, pins and taps

set_thread_count $::env(NUM_THREADS)
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_64x64.lef

source $platform/liberty_suppressions.tcl
suppress_message PPL 70
source flow/liberty.tcl
read_libraries SS
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)

# Lengths below are in database units, which are nanometres in this technology
set db [ord::get_db]
set block [ord::get_db_block]
if {[$block getDbUnitsPerMicron] != 1000} {
  error "expected 1000 database units per micron"
}
proc microns {value} {
  return [expr {$value / 1000.0}]
}

# Area at the first placement
# Each DFFHQN is counted at the size of its SDFH twin, since scan_swap.tcl replaces it before placement.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} [$master getName] -> suffix]} {
    set master [$db findMaster SDFH$suffix]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Macros by query
# The bank index is the generate index of dir_bank. Within a bank, macro 0 goes west.
proc strip_escapes {name} {
  return [string map {\\ ""} $name]
}

set bank_rams [dict create]
set record_rams {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "fakeram_256x128"} {
    set name [strip_escapes [$inst getName]]
    if {![regexp {bank[^\[/.]*\[([0-9]+)\]} $name -> bank] && ![regexp {bank_?([0-9]+)} $name -> bank]} {
      error "no bank index in macro name $name"
    }
    dict lappend bank_rams $bank $inst
  } elseif {$master_name eq "fakeregfile_64x64"} {
    lappend record_rams $inst
  }
}
set bank_count [dict size $bank_rams]
if {$bank_count < 6 || $bank_count > 8 || [llength $record_rams] != 2} {
  error "expected 6 to 8 banks of fakeram_256x128 and 2 fakeregfile_64x64"
}
set north_banks [expr {($bank_count + 1) / 2}]

# Outline, fixed at RTL freeze
# The core takes the whole width and stops one row short of the north and south edges, so the
# outer supply rails stay inside the die. The utilization that a netlist gives in it is printed,
# and a bank row must still hold its banks with channels of at least 18 um.
source flow/outlines.tcl
lassign [dict get $outlines $::env(DESIGN_TOP)] width height
set ram_master [$db findMaster fakeram_256x128]
set ram_width [$ram_master getWidth]
set ram_height [$ram_master getHeight]
set site_width 54
set row_height 270
if {$width < $north_banks * (2 * $ram_width + 18000)} {
  error "the fixed width leaves a bank channel under 18 um"
}
set core_height [expr {$height - 2 * $row_height}]
set ratio [expr {double($height) / $width}]
puts [format "Outline: %d banks, cells %.0f um2, macros %.0f um2, die %.3f x %.3f um, height/width %.3f, utilization %.1f%%" \
  $bank_count [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}] [microns $width] [microns $height] $ratio \
  [expr {100.0 * ($cell_area + $macro_area) / (double($width) * $core_height)}]]
if {$ratio < 1.0 || $ratio > 1.25} {
  error "height over width $ratio is outside 1 to 1.25"
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [microns $width] [microns $height]] \
  -core_area [list 0 [microns $row_height] [microns $width] [microns [expr {$height - $row_height}]]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Bands, south to north
# The strips share what the two bank rows leave. The middle strip holds both crossbars, the
# transaction table and every bank's queues, so it gets half, and the north strip's ingress
# buffers get more than the south strip's invalidation and ack flops.
# M4 pins sit 60 nm above the macro's edge. Upright macros go on a multiple of the 48 nm track
# pitch and mirrored ones on an odd multiple of 24 nm, so every pin lands on an M4 track.
set strips [expr {$height - 2 * $ram_height}]
set south_row_y [expr {int(ceil(0.2 * $strips / 48)) * 48}]
set middle_low [expr {$south_row_y + $ram_height}]
set north_row_y [expr {int(ceil(($middle_low + 0.5 * $strips - 24) / 48)) * 48 + 24}]

# West before east: by the words west and east, else by the first index below the bank
proc sram_rank {inst} {
  set name [strip_escapes [$inst getName]]
  set rest $name
  regexp {bank[^./]*[./](.*)$} $name -> rest
  if {[regexp {west} $rest]} {
    return 0
  }
  if {[regexp {east} $rest]} {
    return 1
  }
  if {[regexp {([0-9]+)} $rest -> index]} {
    return $index
  }
  return $name
}

proc sram_order {a b} {
  return [string compare [sram_rank $a] [sram_rank $b]]
}

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Bank rows
# The first half of the banks forms the north row and the rest the south row, west to east. The
# two macros of a bank face each other across a channel of 20 um, and neighbouring banks stand
# back to back. The width left over goes to both ends of the row, unless that would leave rows
# shorter than 14 um beside the outer macros, which get no taps. Then the outer macros are flush
# with the die and the channels take the rest.
set channel 20000
set halo 2000
set boundaries [dict create]
foreach {row first count y west_orient east_orient} [list \
    north 0 $north_banks $north_row_y R180 MX \
    south $north_banks [expr {$bank_count - $north_banks}] $south_row_y MY R0] {
  set margin [expr {($width - $count * (2 * $ram_width + $channel)) / 2.0}]
  set pitch [expr {2 * $ram_width + $channel}]
  if {$margin - $halo < 14000} {
    set margin 0
    set pitch [expr {double($width) / $count}]
  }
  for {set column 0} {$column <= $count} {incr column} {
    dict set boundaries $row $column [expr {int(round(($margin + $column * $pitch) / $site_width)) * $site_width}]
  }
  for {set column 0} {$column < $count} {incr column} {
    set bank [expr {$first + $column}]
    set rams [lsort -command sram_order [dict get $bank_rams $bank]]
    if {[llength $rams] != 2} {
      error "bank $bank has [llength $rams] macros"
    }
    set west_x [dict get $boundaries $row $column]
    set east_x [expr {[dict get $boundaries $row [expr {$column + 1}]] - $ram_width}]
    place_fixed [lindex $rams 0] $west_x $y $west_orient
    place_fixed [lindex $rams 1] $east_x $y $east_orient
    puts [format "bank %d: %s at x %.3f, %s at x %.3f, channel %.3f um" $bank \
      [strip_escapes [[lindex $rams 0] getName]] [microns $west_x] \
      [strip_escapes [[lindex $rams 1] getName]] [microns $east_x] \
      [microns [expr {$east_x - $west_x - $ram_width}]]]
  }
}

# Record macros
# Back to back in the middle strip, where the transaction table sits. They stand on the inner
# bank boundary nearest the centre, under the backs of two macros, so no channel mouth is
# covered. Their pins face west and east. A boundary on the centre line (four banks a row) is
# left to the result crossbar, whose paths from every bank bind there; the western of the two
# boundaries beside it is taken.
set record_rams [lsort -command sram_order $record_rams]
set record_master [[lindex $record_rams 0] getMaster]
set record_width [$record_master getWidth]
set record_x [dict get $boundaries north 1]
dict for {column x} [dict get $boundaries north] {
  set off_centre [expr {abs($x - $width / 2) >= $record_width}]
  if {$column > 0 && $column < $north_banks && $off_centre && abs($x - $width / 2) < abs($record_x - $width / 2)} {
    set record_x $x
  }
}
set record_y [expr {int(($middle_low + $north_row_y - [$record_master getHeight]) / 2 / 48) * 48}]
place_fixed [lindex $record_rams 0] [expr {$record_x - $record_width}] $record_y R0
place_fixed [lindex $record_rams 1] $record_x $record_y MY

# Keep-outs
# Rows stop 2 um short of every macro, which leaves room for the pin escapes. The keep-out is in
# the rows only: a macro halo in the database as well stalls the global placer's spreading.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x [microns $halo] \
  -halo_width_y [microns $halo]

# Pins
# North and south pins are on M5, between the M5 power straps that pdn.tcl lays at offset 5.7 um
# (300 nm modulo the pitch) and pitch 5.4 um (two 120 nm straps, 72 nm apart). West pins are on M4 at the west end of the
# middle strip, where the register block sits and the core clock enters. Pins go on tracks, in
# bit order.
proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc clear_of_straps {x} {
  set phase [expr {($x - 300) % 5400}]
  return [expr {$phase > 312 + 52 && $phase < 5400 - 52}]
}

proc spread_pins {pins side low high} {
  global width height
  set pitch 48
  set offset 12
  set step [expr {double($high - $low) / ([llength $pins] - 1)}]
  set track -1
  set i 0
  foreach pin $pins {
    set track [expr {max($track + 1, int(round(($low + $i * $step - $offset) / $pitch)))}]
    if {$side ne "west"} {
      while {![clear_of_straps [expr {$track * $pitch + $offset}]]} {
        incr track
      }
    }
    set position [microns [expr {$track * $pitch + $offset}]]
    switch $side {
      north {
        place_pin -pin_name $pin -layer M5 -location [list $position [microns $height]] \
          -pin_size {0.024 0.2} -force_to_die_boundary -placed_status
      }
      south {
        place_pin -pin_name $pin -layer M5 -location [list $position 0] \
          -pin_size {0.024 0.2} -force_to_die_boundary -placed_status
      }
      west {
        place_pin -pin_name $pin -layer M4 -location [list 0 $position] \
          -pin_size {0.2 0.024} -force_to_die_boundary -placed_status
      }
    }
    incr i
  }
}

# Request and response links along the north edge
set north_pins {}
foreach link {req0 req1 rsp0 rsp1} {
  set north_pins [concat $north_pins ${link}_valid [bus_bits ${link}_flit 64] ${link}_credit]
}
spread_pins $north_pins north 2000 [expr {$width - 2000}]

# Invalidation and ack links along the south edge
set south_pins [concat inv_valid inv_multicast [bus_bits inv_flit 64] inv_credit \
  ack0_valid [bus_bits ack0_flit 16] ack1_valid [bus_bits ack1_flit 16]]
spread_pins $south_pins south 2000 [expr {$width - 2000}]

# Clocks, resets, register port and scan along the west edge, south to north
set west_pins [concat [bus_bits scan_out 16] [bus_bits reg_rdata 32] reg_ack core_rst_n core_clk \
  [bus_bits reg_wdata 32] [bus_bits reg_addr 4] reg_write reg_req reg_rst_n reg_clk \
  test_mode scan_en [bus_bits scan_in 16]]
spread_pins $west_pins west [expr {$middle_low + 3000}] [expr {$north_row_y - 3000}]

foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
}

report_design_area
write_db $::env(PNR_DIR)/2_1_floorplan.odb
