# Picture of a database without its nets, as the placement stage draws it
# Usage: ODB=build/pnr/2_3_pdn.odb PNG=floorplan.png QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/picture.tcl

read_db $::env(ODB)
save_image -resolution 0.2 \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PNG)
