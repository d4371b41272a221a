# ASAP7 views by corner, used where they lie in the installed platform

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lef $lef_dir/fakeregfile_128x64.lef

# CELL LIBRARIES
# Corner SS is 0.63 V and 100 C, TT 0.70 V and 25 C, FF 0.77 V and 0 C.
proc cell_libs {corner vts} {
  global lib_dir
  set files {}
  foreach vt $vts {
    foreach group {AO OA SIMPLE} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_211120.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  return $files
}

# The register file has a typical view only, so every corner reads it and the SDC derates it.
set macro_lib $lib_dir/fakeregfile_128x64.lib

set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set row_height 0.270
set site_width 0.054
