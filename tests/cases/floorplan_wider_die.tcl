# Floorplan case: the placed block with its die one site wider than the fixed outline
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 54}] [$die yMax]]
puts "die widened to [expr {[[$block getDieArea] dx] / 1000.0}] um"
write_db $::env(CASE_ODB)
