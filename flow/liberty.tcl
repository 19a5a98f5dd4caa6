# Liberty views of the cells and macros for one corner (SS or FF)

# With several corners defined, each call names the timing corner that its files belong to.
proc read_libraries {corner {timing_corner ""}} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set corner_args {}
  if {$timing_corner ne ""} {
    set corner_args [list -corner $timing_corner]
  }
  foreach vt {RVT LVT SLVT} {
    foreach group {AO OA SIMPLE} {
      read_liberty {*}$corner_args $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    read_liberty {*}$corner_args $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty {*}$corner_args $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  read_liberty {*}$corner_args $lib_dir/fakeram_256x128.lib
  read_liberty {*}$corner_args $lib_dir/fakeregfile_64x64.lib
}

# Cells that repair must not pick. SDFL and the plain flops with Q have no place in a full-scan
# design, and the ICGs are only instantiated by the clock gate wrapper.
proc set_flow_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFHQx4* DFFLQ* DHL* DLL*}
}
