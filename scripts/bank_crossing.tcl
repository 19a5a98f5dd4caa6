# Worst setup path at SS into and out of each bank's queues, with the distance it spans
# Usage: ODB=build/pnr/3_place.odb [SPEF=build/pnr/6_final.spef] REPORT=bank_crossing.rst \
#          openroad -exit -no_init scripts/bank_crossing.tcl
# A placed database is timed as its stage times it (ideal clocks, placement estimates), a later
# one with the tree built and the SPEF given.

source flow/liberty.tcl
if {![info exists ::env(SDC_FILE)]} {
  set ::env(SDC_FILE) constraints/dir_slice_func.sdc
}
if {![info exists ::env(NUM_THREADS)]} {
  set ::env(NUM_THREADS) 4
}
foreach file [concat $::env(ODB) [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]] {
  if {![file readable $file]} {
    error "bank_crossing: cannot read $file"
  }
}

# Session
if {[info exists ::env(SPEF)]} {
  open_routed_stage $::env(ODB)
  foreach corner {SS FF} {
    read_spef -corner $corner $::env(SPEF)
  }
  set scene_args [list -scenes SS]
  set view "extracted ($::env(SPEF)), propagated clocks"
} else {
  open_placed_stage $::env(ODB)
  estimate_parasitics -placement
  set scene_args {}
  set view "placement estimates, ideal clocks"
}
set block [ord::get_db_block]
set die [$block getDieArea]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]

# Banks, their queue flops and their place
# A bank's row and column come from its directory macros.
set banks [dict create]
foreach inst [$block getInsts] {
  set name [plain_name [$inst getName]]
  if {![regexp {bank\[([0-9]+)\]\.directory\.([a-z_]+)} $name -> bank part]} {
    continue
  }
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    dict set banks $bank macros [concat [expr {[dict exists $banks $bank macros] ? [dict get $banks $bank macros] : ""}] $inst]
  } elseif {[[$inst getMaster] isSequential]} {
    switch $part {
      request_queue - completion_queue {
        set direction inbound
      }
      response_queue - invalidation_queue {
        set direction outbound
      }
      default {
        continue
      }
    }
    set names [expr {[dict exists $banks $bank $direction] ? [dict get $banks $bank $direction] : ""}]
    dict set banks $bank $direction [concat $names [list $name]]
  }
}
if {[dict size $banks] == 0} {
  error "bank_crossing: no banks in $::env(ODB)"
}

proc microns {value} {
  return [expr {$value / 1000.0}]
}

proc inst_of {pin} {
  return [[sta::sta_to_db_pin $pin] getInst]
}

# Worst path of a direction whose other end lies outside the bank, and the Manhattan distance
# between its two registers or port
proc worst_path {bank direction names} {
  global scene_args
  set cells [get_cells $names]
  set ends_args [list -path_delay max {*}$scene_args -sort_by_slack -group_path_count 2000 -endpoint_path_count 20]
  if {$direction eq "inbound"} {
    set path_ends [find_timing_paths {*}$ends_args -to $cells]
  } else {
    set path_ends [find_timing_paths {*}$ends_args -from $cells]
  }
  set path_end ""
  foreach candidate $path_ends {
    if {$direction eq "inbound"} {
      set other [get_full_name [[[$candidate path] start_path] pin]]
    } else {
      set other [get_full_name [$candidate pin]]
    }
    if {![string match "*bank\\\[$bank\\\].*" [plain_name $other]]} {
      set path_end $candidate
      break
    }
  }
  if {$path_end eq ""} {
    error "bank_crossing: no $direction path of bank $bank leaves the bank"
  }
  set end_pin [$path_end pin]
  set start_pin [[[$path_end path] start_path] pin]
  set points {}
  foreach pin [list $start_pin $end_pin] {
    if {[get_property $pin is_port]} {
      set bpin [lindex [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBPins] 0]
      set box [$bpin getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] \
        [get_full_name $pin]
    } else {
      lappend points [center [inst_of $pin]] [get_full_name $pin]
    }
  }
  lassign $points start start_name end end_name
  set distance [expr {abs([lindex $start 0] - [lindex $end 0]) + abs([lindex $start 1] - [lindex $end 1])}]
  return [list [expr {[$path_end slack] * 1e12}] $distance $start_name $end_name]
}

# Report
set rows {}
dict for {bank parts} $banks {
  set macros [dict get $parts macros]
  set x [expr {min([[[lindex $macros 0] getBBox] xMin], [[[lindex $macros 1] getBBox] xMin])}]
  set row [expr {[[[lindex $macros 0] getBBox] yMin] > $middle_y ? "north" : "south"}]
  foreach {direction stage} {inbound XQ outbound XR} {
    lassign [worst_path $bank $direction [dict get $parts $direction]] slack distance start end
    lappend rows [list $bank $row [microns $x] $stage $distance $slack $start $end]
  }
}
set farthest [lindex [lsort -integer -decreasing -index 4 $rows] 0]

set lines [list "Bank crossings at SS" "====================" "" \
  "Database [file tail $::env(ODB)], [llength $rows] crossings, $view." \
  "Distance is the Manhattan distance between the two ends of the worst path." "" \
  ".. list-table::" "   :header-rows: 1" "" "   * - bank" "     - row" "     - west edge (um)" \
  "     - stage" "     - distance (um)" "     - slack (ps)" "     - from" "     - to"]
foreach entry [lsort -integer -index 0 $rows] {
  lassign $entry bank row x stage distance slack start end
  lappend lines "   * - $bank" "     - $row" [format "     - %.1f" $x] "     - $stage" \
    [format "     - %.1f" [microns $distance]] [format "     - %+.1f" $slack] "     - ``$start``" "     - ``$end``"
}
lassign $farthest bank row x stage distance slack
lappend lines "" [format "Farthest crossing: bank %d (%s row), stage %s, %.1f um, slack %+.1f ps at SS." \
  $bank $row $stage [microns $distance] $slack]
set text [join $lines \n]
puts $text
if {[info exists ::env(REPORT)]} {
  file mkdir [file dirname $::env(REPORT)]
  set file [open $::env(REPORT) w]
  puts $file $text
  close $file
}
