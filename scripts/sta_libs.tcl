# STANDARD CELL AND SRAM LIBRARIES FOR STANDALONE STA
# The flow's read_asap7_libs needs suppress_message, which the standalone sta lacks, so the same
# files are read here. The standard cells come first to keep the SDC in ps and fF.
#
# The ICG cells' conditional CLK to GCLK arcs carry only the fall edge. With scan_en at 1 one of
# them is true, and OpenSTA then disables the unconditional arc that also carries the rise, so
# every gated flop loses its clock in shift mode. The conditions are removed in a copy of each
# sequential library, written beside the report (prefix), which leaves all arcs enabled in both
# modes.
proc read_signoff_libs {corner prefix} {
  set libs $::env(PLATFORM_DIR)/lib/NLDM
  foreach vt {L R SL} {
    read_liberty $libs/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $libs/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    read_liberty $libs/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $libs/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz

    set channel [open $libs/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib]
    set text [read $channel]
    close $channel
    set conditions [regsub -all {\n\s*when : "\((ENA\) \+ \(!ENA \* SE|!ENA \* !SE)\)";} $text {} text]
    if {!$conditions} {
      error "no ICG conditions found in the $vt sequential library"
    }
    set copy ${prefix}_seq_$vt.lib
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    read_liberty $copy
  }
  foreach macro {fakeram_256x64 fakeram7_64x28 fakeram7_64x256} {
    read_liberty $libs/$macro.lib
  }
}
