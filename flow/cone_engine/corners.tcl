# Every corner named in CORNERS (SS, TT or FF) as an OpenSTA corner of its own, the standard cells
# first so that the SDC units stay ps and fF. The macros' typical view serves every corner.
proc read_asap7_corners {corners macros} {
  global platform vt_tags
  source $platform/liberty_suppressions.tcl
  set libs $platform/lib/NLDM
  define_corners {*}[string tolower $corners]
  foreach corner $corners {
    set name [string tolower $corner]
    foreach vt $vt_tags {
      read_liberty -corner $name $libs/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
      read_liberty -corner $name $libs/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
      read_liberty -corner $name $libs/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
      read_liberty -corner $name $libs/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
      read_liberty -corner $name $libs/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    }
    foreach macro $macros {
      read_liberty -corner $name $libs/$macro.lib
    }
  }
}
