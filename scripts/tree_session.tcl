# Session of the clock tree reports: a tree stage's database with its parasitics
# The caller sets report_name for its error messages.

if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
  error "$report_name: no readable database in ODB"
}
if {[info exists ::env(SPEF)] && ![file readable $::env(SPEF)]} {
  error "$report_name: SPEF $::env(SPEF) cannot be read"
}
if {![info exists ::env(SDC_FILE)]} {
  set ::env(SDC_FILE) constraints/dir_slice_func.sdc
}
if {![info exists ::env(NUM_THREADS)]} {
  set ::env(NUM_THREADS) 4
}

source flow/liberty.tcl
open_routed_stage $::env(ODB)
if {[info exists ::env(SPEF)]} {
  foreach corner {SS FF} {
    read_spef -corner $corner $::env(SPEF)
  }
} else {
  # Clock wires as the clock tree stage estimates them
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# Clock arrivals, cached by pin and corner
set arrivals [dict create]
proc arrival {pin corner} {
  global arrivals
  if {![dict exists $arrivals $pin $corner]} {
    dict set arrivals $pin $corner [clock_arrival $pin $corner]
  }
  return [dict get $arrivals $pin $corner]
}
