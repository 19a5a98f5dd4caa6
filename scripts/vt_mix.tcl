# Vt mix of the standard cells: SLVT at most SLVT_LIMIT_PCT percent (default 35)
# Usage: ODB=build/pnr/3_place.odb openroad -exit -no_init -threads 4 scripts/vt_mix.tcl

read_db $::env(ODB)
set limit [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 35.0}]

# Fill, tap and decap cells carry no logic and their flavour is the layout's choice, so they are
# left out of the count, as are macros and any cell outside the core rows.
set counts [dict create SL 0 L 0 R 0]
set excluded [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[regexp {^DECAP} $name]} {
    dict incr excluded decap
    continue
  }
  if {[regexp {^FILLER} $name] || $type eq "CORE_SPACER"} {
    dict incr excluded fill
    continue
  }
  if {[regexp {^TAPCELL} $name] || $type eq "CORE_WELLTAP"} {
    dict incr excluded tap
    continue
  }
  if {![string match CORE* $type]} {
    dict incr excluded [expr {$type eq "BLOCK" ? "macro" : [string tolower $type]}]
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    error "vt_mix: $name has no Vt flavour"
  }
  dict incr counts $flavour
}

set total [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
if {$total == 0} {
  error "vt_mix: no standard cells in $::env(ODB)"
}

puts "vt_mix: $::env(ODB)"
foreach {flavour label} {SL SLVT L LVT R RVT} {
  set count [dict get $counts $flavour]
  puts [format "vt_mix: %-5s %7d  %5.1f%%" $label $count [expr {100.0 * $count / $total}]]
}
puts [format "vt_mix: total %7d standard cells" $total]
dict for {kind count} $excluded {
  puts [format "vt_mix: excluded %7d %s" $count $kind]
}

set slvt_pct [expr {100.0 * [dict get $counts SL] / $total}]
if {$slvt_pct > $limit} {
  puts [format "vt_mix: FAIL, SLVT %.1f%% exceeds %.1f%%" $slvt_pct $limit]
  exit 1
}
puts [format "vt_mix: PASS, SLVT %.1f%% within %.1f%%" $slvt_pct $limit]
