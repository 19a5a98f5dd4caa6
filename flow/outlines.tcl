# Die outlines fixed at RTL freeze, width and height in nm
# Each was sized from its block's synthesized netlist, scan flops counted, and its macros at 52%
# utilization of the core, height over width near 1.2, on the site and row grid.
set outlines {
  dir_slice  {205362 246780}
  dir_slice8 {234468 281340}
}
