# LEF abstract against the ports of the RTL top and the interface's pin sides
# Usage: LEF=build/handoff/dir_slice.lef RTL_TOP=rtl/dir_slice.sv tclsh scripts/check_abstract.tcl

set lef_path $::env(LEF)
set rtl_path $::env(RTL_TOP)
set top [file rootname [file tail $rtl_path]]

# Outline fixed at RTL freeze
source flow/outlines.tcl
lassign [dict get $outlines $top] width height
set width [expr {$width / 1000.0}]
set height [expr {$height / 1000.0}]
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_layers {M8 M9}

set misses {}
proc miss {text} {
  global misses
  lappend misses $text
  puts "MISS $text"
}

# Ports of the RTL top, one entry per bit
set rtl [open $rtl_path]
set in_header 0
set ports [dict create]
while {[gets $rtl line] >= 0} {
  if {[regexp "^\\s*module\\s+$top\\M" $line]} {
    set in_header 1
    continue
  }
  if {!$in_header} {
    continue
  }
  if {[regexp {^\s*\);} $line]} {
    break
  }
  if {![regexp {^\s*(input|output|inout)\M} $line]} {
    continue
  }
  if {![regexp {^\s*(input|output|inout)\s+(?:logic\s+|wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*,?\s*(//.*)?$} $line -> direction msb lsb name]} {
    error "check_abstract: cannot read the port declaration: $line"
  }
  if {$msb eq ""} {
    dict set ports $name $direction
  } else {
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
      dict set ports "$name\[$bit\]" $direction
    }
  }
}
close $rtl
if {[dict size $ports] == 0} {
  error "check_abstract: no ports of $top in $rtl_path"
}

# LEF: outline, pins with their shapes, obstruction layers
set lef [open $lef_path]
set macro ""
set size {}
set origin {0 0}
set pins [dict create]
set pin ""
set layer ""
set obstruction_layers {}
set in_obs 0
while {[gets $lef line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[regexp {^MACRO (\S+)} $line -> name]} {
    if {$macro ne ""} {
      miss "the LEF holds more than one macro ($macro, $name)"
    }
    set macro $name
  } elseif {[regexp {^SIZE (\S+) BY (\S+) ;} $line -> x y]} {
    set size [list $x $y]
  } elseif {[regexp {^ORIGIN (\S+) (\S+) ;} $line -> x y]} {
    set origin [list $x $y]
  } elseif {[regexp {^PIN (\S+)} $line -> name]} {
    set pin $name
    dict set pins $pin [dict create direction "" use SIGNAL shapes {}]
  } elseif {$pin ne "" && [regexp {^DIRECTION (\S+) ;} $line -> direction]} {
    dict set pins $pin direction [string tolower $direction]
  } elseif {$pin ne "" && [regexp {^USE (\S+) ;} $line -> use]} {
    dict set pins $pin use $use
  } elseif {[regexp {^LAYER (\S+) ;} $line -> layer]} {
    if {$in_obs && $layer ni $obstruction_layers} {
      lappend obstruction_layers $layer
    }
  } elseif {$pin ne "" && [regexp {^RECT (\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
    dict with pins $pin {
      lappend shapes [list $layer $x0 $y0 $x1 $y1]
    }
  } elseif {$pin ne "" && $line eq "END $pin"} {
    set pin ""
  } elseif {$line eq "OBS"} {
    set in_obs 1
  } elseif {$in_obs && $line eq "END"} {
    set in_obs 0
  }
}
close $lef
if {$macro eq ""} {
  error "check_abstract: no MACRO in $lef_path"
}

# Outline
if {$macro ne $top} {
  miss "the macro is $macro, expected $top"
}
if {[llength $size] != 2 || abs([lindex $size 0] - $width) > 0.0005 || abs([lindex $size 1] - $height) > 0.0005} {
  miss "outline is [join $size { x }] um, expected $width x $height"
}
if {$origin ne {0 0}} {
  miss "origin is [join $origin { }], expected 0 0"
}

# Side of each port, from the interface specification
proc expected_edge {name} {
  if {[regexp {^(req[01]|rsp[01])_} $name]} {
    return north
  }
  if {[regexp {^(inv|ack[01])_} $name]} {
    return south
  }
  if {[regexp {^(core_clk|core_rst_n|reg_clk|reg_rst_n|reg_|scan_in|scan_out|scan_en|test_mode)} $name]} {
    return west
  }
  return none
}

proc edges_of {shape} {
  global width height
  lassign $shape layer x0 y0 x1 y1
  set edges {}
  if {abs($y1 - $height) < 0.0005} {
    lappend edges north
  }
  if {abs($y0) < 0.0005} {
    lappend edges south
  }
  if {abs($x0) < 0.0005} {
    lappend edges west
  }
  if {abs($x1 - $width) < 0.0005} {
    lappend edges east
  }
  return $edges
}

# Signal pins: exactly the ports, on their edge, at M7 or below
set counts [dict create north 0 south 0 west 0 east 0]
dict for {name pin} $pins {
  if {[dict get $pin use] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $ports $name]} {
    miss "pin $name is no port of the RTL top"
    continue
  }
  if {[dict get $pin direction] ne [dict get $ports $name]} {
    miss "pin $name is [dict get $pin direction], the port is [dict get $ports $name]"
  }
  set shapes [dict get $pin shapes]
  if {![llength $shapes]} {
    miss "pin $name has no shape"
    continue
  }
  set expected [expected_edge $name]
  foreach shape $shapes {
    if {[lindex $shape 0] ni $signal_layers} {
      miss "pin $name is on [lindex $shape 0], above M7 or no routing layer"
    }
    set edges [edges_of $shape]
    if {![llength $edges]} {
      miss "pin $name does not reach the outline"
    } elseif {$expected ni $edges} {
      miss "pin $name is on the [join $edges { and }] edge, expected $expected"
    } else {
      dict incr counts $expected
    }
  }
}
dict for {name direction} $ports {
  if {![dict exists $pins $name]} {
    miss "port $name has no pin"
  } elseif {[dict get $pins $name use] in {POWER GROUND}} {
    miss "port $name is a supply pin"
  }
}

# Supply pins on the die's M8 and M9 mesh
foreach {net use} {VDD POWER VSS GROUND} {
  if {![dict exists $pins $net]} {
    miss "no supply pin $net"
    continue
  }
  if {[dict get $pins $net use] ne $use} {
    miss "supply pin $net has USE [dict get $pins $net use], expected $use"
  }
  set layers [lsort -unique [lmap shape [dict get $pins $net shapes] {lindex $shape 0}]]
  if {$layers ne $supply_layers} {
    miss "supply pin $net is on [join $layers {, }], expected [join $supply_layers { and }]"
  }
}

# Obstructions on M1 to M7
if {[lsort $obstruction_layers] ne $signal_layers} {
  miss "obstructions on [join [lsort $obstruction_layers] {, }], expected [join $signal_layers {, }]"
}

set pin_count [expr {[dict get $counts north] + [dict get $counts south] + [dict get $counts west] + [dict get $counts east]}]
if {[llength $misses]} {
  puts "check_abstract: FAIL, [llength $misses] misses in $lef_path"
  exit 1
}
puts "check_abstract: PASS, $pin_count signal pins (north [dict get $counts north], south [dict get $counts south],\
  west [dict get $counts west], east [dict get $counts east]) for [dict size $ports] port bits, outline $width x $height um"
