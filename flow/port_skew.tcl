# Port register skew of an extracted stage at SS and FF
# Sign-off holds the registers on port paths within 5% of the period of the mean clock arrival at
# every corner. This session loads the flow's two corners, reads the stage's SPEF and lists each
# port register off the mean by more than the flow's limit (flow/port_registers.tcl) in
# STAGE_port_skew.txt, which the next ECO round reads. It runs after flow/clock_slew.tcl and adds
# its count to STAGE_left.txt, with the total again.

source flow/liberty.tcl
source flow/port_registers.tcl
set odb $::env(SKEW_ODB)
set stage [file rootname $odb]

set_thread_count $::env(NUM_THREADS)
read_db $odb
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
read_corners
set ::clock_tree_built 1
foreach corner {SS FF} {
  read_spef -corner $corner $stage.spef
}
read_sdc $::env(SDC_FILE)

set misses [port_skew_misses {SS FF}]

# The list, a Tcl list a line: pin, corner, arrival and mean in ps
set file [open ${stage}_port_skew.txt w]
foreach miss $misses {
  puts $file $miss
}
close $file

# Count and total
# A register off the mean at both corners counts once.
set registers [lsort -unique [lmap miss $misses {lindex $miss 0}]]
set file [open ${stage}_left.txt]
set lines [split [string trim [read $file]] "\n"]
close $file
set counts [dict create]
foreach line $lines {
  if {![regexp {^(setup|hold|slew|capacitance|routing|clock_slew|violations) ([0-9]+)$} $line -> kind count]} {
    error "port skew: unparsed line in ${stage}_left.txt: $line"
  }
  dict set counts $kind $count
}
if {[lsort [dict keys $counts]] ne [lsort {setup hold slew capacitance routing clock_slew violations}]} {
  error "port skew: ${stage}_left.txt holds [dict keys $counts]"
}
set total [expr {[dict get $counts violations] + [llength $registers]}]
set file [open ${stage}_left.txt w]
foreach line $lines {
  if {![string match "violations *" $line]} {
    puts $file $line
  }
}
puts $file "port_skew [llength $registers]"
puts $file "violations $total"
close $file
puts "Port registers off the mean by more than [format %.1f [port_skew_limit]] ps: [llength $registers]"
