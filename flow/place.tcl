# Placement, first session: tie cells, global placement, scan stitching

source flow/liberty.tcl
open_placed_stage $::env(PNR_DIR)/2_3_pdn.odb

# Routing estimate for the placer
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Tie cells
# One tie cell for each load, placed next to it, so no constant net crosses the die.
foreach tie_pin [concat [get_lib_pins */TIELO*/L] [get_lib_pins */TIEHI*/H]] {
  repair_tie_fanout -separation 0 $tie_pin
}

global_placement -timing_driven -routability_driven -density 0.60

# Free slots in a fixed order
# The placer's timing-driven mode repairs the netlist and removes its buffers again, and the order
# in which it frees their instance and net slots is not the same in every session (it changed
# with the session's environment, runs/repeat-03.rst). Every object made later takes the last
# freed slot first, so the port buffers, scan nets and repair buffers of the next stages would get
# other numbers, and the tools, which walk objects in number order, would break ties otherwise.
# Each free slot is taken by a dummy object and freed again, the highest number first, so that the
# slots are reused from the lowest number up in every session.
proc order_free_slots {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set by_id_down {apply {{a b} {expr {[$b getId] - [$a getId]}}}}
  foreach kind {Inst Net} {
    set objects [$block get${kind}s]
    set count [llength $objects]
    set top 0
    foreach object $objects {
      set top [expr {max($top, [$object getId])}]
    }
    # Dummies until one lands above the highest number, which shows that no free slot is left
    set dummies {}
    while 1 {
      set name "free_slot_[string tolower $kind]_[llength $dummies]"
      if {$kind eq "Inst"} {
        set dummy [odb::dbInst_create $block $master $name]
      } else {
        set dummy [odb::dbNet_create $block $name]
      }
      if {$dummy eq "NULL" || $dummy eq ""} {
        error "order_free_slots: could not make $name"
      }
      lappend dummies $dummy
      if {[$dummy getId] > $top} {
        break
      }
    }
    foreach dummy [lsort -command $by_id_down $dummies] {
      odb::db${kind}_destroy $dummy
    }
    if {[llength [$block get${kind}s]] != $count} {
      error "order_free_slots: [llength [$block get${kind}s]] ${kind}s left of $count"
    }
    puts "order_free_slots: [expr {[llength $dummies] - 1}] free [string tolower $kind] slots\
      below $top put in order"
  }
}
order_free_slots

source flow/scan_stitch.tcl

write_db $::env(PNR_DIR)/3_1_global.odb
