# Bank placement and measured idle latency per bank, as a reStructuredText table
# Usage: ODB=build/pnr/3_place.odb [LATENCY_LOG=...] NOTE=build/checks/latency/bank_latency.rst \
#          openroad -exit -no_init -threads 4 scripts/latency_note.tcl

set latency_limit 7

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2.0}]

# Directory macros by bank and side
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {bank\[([0-9]+)\].*(west|east)} $name -> bank side]} {
    error "latency_note: cannot tell the bank and side of $name"
  }
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  dict set macros $bank $side [dict create name $name \
    x [expr {double($x) / $dbu}] y [expr {double($y) / $dbu}] orient [$inst getOrient] \
    center_y [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set banks [lsort -integer [dict keys $macros]]
if {[llength $banks] == 0} {
  error "latency_note: no fakeram_256x128 in $::env(ODB)"
}

# Latency run of the bench
# Without a path we take the newest latency log of a full signoff run or of make bench.
if {[info exists ::env(LATENCY_LOG)] && $::env(LATENCY_LOG) ne ""} {
  set log_path $::env(LATENCY_LOG)
} else {
  set candidates [glob -nocomplain build/signoff/*/bench/*test=latency*.log build/signoff-bench/bench/*test=latency*.log]
  if {[llength $candidates] == 0} {
    error "latency_note: no latency log of the bench in build/signoff/*/bench or build/signoff-bench/bench"
  }
  set log_path [lindex [lsort -command {apply {{a b} {expr {[file mtime $b] - [file mtime $a]}}}} $candidates] 0]
}
set log [open $log_path]
set latency [dict create]
set figures [dict create]
while {[gets $log line] >= 0} {
  if {[regexp {^FIGURE idle_latency_bank([0-9]+)_cycles ([0-9]+)} $line -> bank cycles]} {
    dict set latency $bank $cycles
  } elseif {[regexp {^FIGURE (idle_latency_(max|min)_cycles) ([0-9]+)} $line -> figure - cycles]} {
    dict set figures $figure $cycles
  }
}
close $log
puts "latency_note: $log_path"

# Checks
set failures {}
if {[dict size $latency] == 0} {
  lappend failures "the log has no per-bank latency (FIGURE idle_latency_bankN_cycles)"
}
foreach bank [dict keys $latency] {
  if {$bank ni $banks} {
    lappend failures "the log measures bank $bank, which the database does not hold"
  }
}
foreach bank $banks {
  foreach side {west east} {
    if {![dict exists $macros $bank $side]} {
      lappend failures "bank $bank has no $side macro"
    }
  }
  if {![dict exists $latency $bank]} {
    lappend failures "bank $bank has no measured latency"
  } elseif {[dict get $latency $bank] > $latency_limit} {
    lappend failures "bank $bank takes [dict get $latency $bank] cycles, more than $latency_limit"
  }
}
set measured [lsort -integer -unique [dict values $latency]]
if {[llength $measured] > 1} {
  lappend failures "the banks differ in latency: [join $measured {, }] cycles"
}
foreach {figure cycles} $figures {
  if {[llength $measured] == 1 && $cycles != [lindex $measured 0]} {
    lappend failures "$figure is $cycles, the banks measure [lindex $measured 0]"
  }
}

# Table
proc cell {bank side key} {
  global macros
  if {![dict exists $macros $bank $side]} {
    return "-"
  }
  set macro [dict get $macros $bank $side]
  switch $key {
    name {return "``[dict get $macro name]``"}
    origin {return [format "%.3f, %.3f" [dict get $macro x] [dict get $macro y]]}
    orient {return [dict get $macro orient]}
  }
}

set header {Bank Row {West macro} {Origin (um)} Orientation {East macro} {Origin (um)} Orientation {Latency (cycles)}}
set rows {}
foreach bank $banks {
  set side [lindex [dict keys [dict get $macros $bank]] 0]
  set row [expr {[dict get $macros $bank $side center_y] > $middle_y ? "north" : "south"}]
  set cycles [expr {[dict exists $latency $bank] ? [dict get $latency $bank] : "-"}]
  lappend rows [list $bank $row [cell $bank west name] [cell $bank west origin] [cell $bank west orient] \
    [cell $bank east name] [cell $bank east origin] [cell $bank east orient] $cycles]
}

set widths {}
for {set i 0} {$i < [llength $header]} {incr i} {
  set width [string length [lindex $header $i]]
  foreach row $rows {
    set width [expr {max($width, [string length [lindex $row $i]])}]
  }
  lappend widths $width
}
proc table_line {widths cells} {
  set parts {}
  foreach width $widths text $cells {
    lappend parts [format "%-*s" $width $text]
  }
  return [string trimright [join $parts "  "]]
}
set rule [table_line $widths [lmap width $widths {string repeat = $width}]]

file mkdir [file dirname $::env(NOTE)]
set note [open $::env(NOTE) w]
puts $note "Bank placement and latency"
puts $note "=========================="
puts $note ""
puts $note "Macro origins and orientations are read from [file tail $::env(ODB)], and each latency is"
puts $note "the bench's idle-line measurement from its latency run ([file tail $log_path])."
puts $note ""
puts $note $rule
puts $note [table_line $widths $header]
puts $note $rule
foreach row $rows {
  puts $note [table_line $widths $row]
}
puts $note $rule
close $note

set table [open $::env(NOTE)]
puts [read $table]
close $table

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "latency_note: $failure"
  }
  puts "latency_note: FAIL"
  exit 1
}
puts "latency_note: PASS, every bank [lindex $measured 0] cycles"
