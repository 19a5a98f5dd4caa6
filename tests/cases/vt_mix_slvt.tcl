# Vt mix case: four SLVT and six RVT logic cells (40% SLVT) among 30 fill and tap cells, which
# would bring SLVT to 10% if they were counted
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef

set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip vt_mix_slvt]

proc add_cells {master_name count} {
  global db block
  set master [$db findMaster $master_name]
  for {set i 0} {$i < $count} {incr i} {
    odb::dbInst_create $block $master "${master_name}_$i"
  }
}

add_cells INVx1_ASAP7_75t_SL 4
add_cells NAND2xp33_ASAP7_75t_R 6
add_cells FILLER_ASAP7_75t_R 20
add_cells TAPCELL_ASAP7_75t_R 10

write_db $::env(CASE_ODB)
