# GDS from a DEF through KLayout. The register file has no layout of its own, so its cell may
# stay empty in the stream. A top merges the routed layout of each block whose abstract it placed.
proc write_stream {def gds} {
  global platform_dir tech_lef cell_lefs macro_lef extra_lefs extra_gds design
  foreach name {extra_lefs extra_gds} {
    if {![info exists $name]} {
      set $name {}
    }
  }
  set folder [file dirname $def]
  set tech_file $folder/klayout.lyt
  exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $platform_dir/KLayout/asap7.lyt --output $tech_file \
    --lef-files $tech_lef {*}$cell_lefs $macro_lef {*}$extra_lefs --reference-dir $folder
  set gds_files [lmap vt {L R SL} {expr {"$platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds"}}]
  lappend gds_files {*}$extra_gds
  set ::env(GDS_ALLOW_EMPTY) {fakeregfile_.*}
  set log [file rootname $gds]_gds.log
  if {[catch {exec klayout -zz -rd design_name=$design -rd in_def=$def -rd in_files=[join $gds_files] \
      -rd seal_file= -rd out_file=$gds -rd tech_file=$tech_file -rd layer_map= \
      -r $::env(FLOW_HOME)/util/def2stream.py > $log 2>@1} message]} {
    error "GDS stream failed, see $log: $message"
  }
  if {[regexp {\[ERROR\]} [exec cat $log]]} {
    error "GDS stream reported errors, see $log"
  }
}
