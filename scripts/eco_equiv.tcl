yosys -import
source flow/platform.tcl
set out $::env(EQUIV_OUT)

# CELLS
# Logic cells take their functions from Liberty. Flops, clock gates and the register file take the
# models of eco_equiv.v, which turn each of them into points that the proof compares.
foreach lib [cell_libs SS {L R SL}] {
  if {![string match *_SEQ_* $lib]} {
    read_liberty -overwrite $lib
  }
}
read_verilog scripts/eco_equiv.v
read_verilog $::env(EQUIV_GOLD)
yosys rename npa_slice gold
read_verilog $::env(EQUIV_GATE)
yosys rename npa_slice gate
foreach vt {L R SL} {
  foreach drive {1 2 3} {
    chtype -map DFFHQNx${drive}_ASAP7_75t_$vt eco_flop
  }
  foreach drive {1 2 3 4} {
    chtype -map SDFHx${drive}_ASAP7_75t_$vt eco_scan_flop
  }
  foreach size {1 2 3 4 5} {
    chtype -map ICGx${size}_ASAP7_75t_$vt eco_clock_gate
  }
}
hierarchy -check

# SCAN OFF
# Scan shift and the test mode are not compared. The chains' outputs exist only in the layout.
foreach design {gold gate} {
  yosys cd $design
  delete -port w:scan_en w:test_mode w:scan_out
  connect -set scan_en 1'b0
  connect -set test_mode 1'b0
  yosys rename -hide w:scan_out
  yosys cd ..
}

# PROOF
# Only ports and the models' registers keep their names, so those are the points that
# equiv_make pairs. The induction assumes every pair equal in one cycle and proves it in the next.
yosys proc
flatten gold gate
opt_clean
foreach design {gold gate} {
  yosys cd $design
  yosys rename -hide w:* w:*eqv_* %d x:* %d
  yosys cd ..
}
tee -o $out/points.rpt stat gold gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -undef
equiv_induct -undef
tee -o $out/equiv_status.rpt equiv_status
equiv_status -assert
