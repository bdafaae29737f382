source flow/cone_engine/corners.tcl

# Slow and fast corners, or those named, each with the engine's timing view of that corner.
proc read_top_corners {{corners {ss ff}}} {
  global engine_views
  read_asap7_corners [string toupper $corners] fakeram7_64x256
  foreach corner $corners {
    read_liberty -corner $corner $engine_views/cone_engine_$corner.lib
  }
}
