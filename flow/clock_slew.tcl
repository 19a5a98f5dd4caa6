# Clock-pin slew of an extracted stage at TT, the corner where sign-off judges it
# Sign-off holds the slew at every register clock pin (flops, clock gates, macros) to 60 ps at TT
# on ASAP7. The flow's sessions load SS and FF only, and a clock net's worst sink at SS, buffer
# inputs included, read 18 nets over 60 ps on rel-f's finished block, where no register clock pin
# was over 56.2 ps at TT. This session loads TT alone, reads the stage's SPEF, and lists each clock
# net with a register clock pin over the flow's limit, 3 ps under sign-off's, for a difference
# between the flow's extraction and sign-off's that has not been measured. It writes the list to
# STAGE_clock_slew.txt and adds the count and the total to STAGE_left.txt, which the stage wrote.

source flow/liberty.tcl
set odb $::env(SLEW_ODB)
set stage [file rootname $odb]
set limit 57.0

set_thread_count $::env(NUM_THREADS)
read_db $odb
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
read_libraries TT
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $stage.spef

# Register clock pins
array set register_pin {}
foreach pin [all_registers -clock_pins] {
  set register_pin([get_full_name $pin]) 1
}
if {[array size register_pin] == 0} {
  error "clock slew: no register clock pin found"
}

# Clock nets, each with its worst register clock pin
set slow {}
set worst 0.0
set pins 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set net_worst 0.0
  foreach iterm [$net getITerms] {
    set name [plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    if {![info exists register_pin($name)]} {
      continue
    }
    incr pins
    set slew [get_property [get_pins $name] slew_max]
    if {$slew > $net_worst} {
      set net_worst $slew
    }
  }
  if {$net_worst > $worst} {
    set worst $net_worst
  }
  if {$net_worst > $limit} {
    lappend slow [list [$net getName] $net_worst [expr {[split_driver $net] ne ""}]]
  }
}
if {$pins == 0} {
  error "clock slew: no register clock pin on a clock net"
}

# The list, a Tcl list a line: net as the database names it, worst slew in ps, 1 where a split
# can mend it
set file [open ${stage}_clock_slew.txt w]
foreach entry $slow {
  lassign $entry name slew splittable
  puts $file [list $name [format %.1f $slew] $splittable]
}
close $file
puts [format "Clock slew at TT: %d register clock pins, worst %.1f ps, %d nets over %.1f ps" \
  $pins $worst [llength $slow] $limit]

# Count and total
set file [open ${stage}_left.txt]
set lines [split [string trim [read $file]] "\n"]
close $file
set total [llength $slow]
set kinds {}
foreach line $lines {
  if {![regexp {^(setup|hold|slew|capacitance|routing) ([0-9]+)$} $line -> kind count]} {
    error "clock slew: unparsed line in ${stage}_left.txt: $line"
  }
  lappend kinds $kind
  incr total $count
}
if {[lsort $kinds] ne [lsort {setup hold slew capacitance routing}]} {
  error "clock slew: ${stage}_left.txt holds $kinds"
}
set file [open ${stage}_left.txt a]
puts $file "clock_slew [llength $slow]"
puts $file "violations $total"
close $file
