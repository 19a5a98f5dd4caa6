# Scan flops: every DFFHQN becomes its SDFH twin, SE on scan_en, SI left open for stitching

set_thread_count $::env(NUM_THREADS)
read_db $::env(PNR_DIR)/2_1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Flops without a scan twin
# DFFASRHQN is the reset synchronizers' async pair and stays as it is. Any other flop or latch
# would leave a hole in full scan.
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name] && ![regexp {^DFF(HQN|ASRHQN)x} $master_name]} {
    error "[$inst getName] is a $master_name, which has no scan twin"
  }
}

set swapped [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master_name -> suffix]} {
    continue
  }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block [$db findMaster SDFH$suffix] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  dict incr swapped "$master_name -> SDFH$suffix"
}

dict for {swap count} $swapped {
  puts "scan swap: $count x $swap"
}
write_db $::env(PNR_DIR)/2_2_scan.odb
