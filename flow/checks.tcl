# Stage checks shared by every stage script. Each stops the stage with an error.

# Reads the SDC and fails on any constraint whose object query matched nothing.
proc read_constraints {sdc} {
  tee -variable messages [list read_sdc $sdc]
  set missing [regexp -all -inline -line {^.*(not found|matched nothing|no match).*$} $messages]
  if {[llength $missing]} {
    error "constraints in $sdc match nothing:\n[join $missing \n]"
  }
}

# S7 RESERVE
# The first ECO's clamp lands in the slice's S7 registers, which keep at least 250 ps of setup slack at
# SS after routing (architecture, Datapath stages; design review R7). The flow times their capture
# with the reserve added to the setup uncertainty, so that every repair works to it; sign-off, the
# views and the project's S7 check read the SDC alone. A setting that names no register stops the stage.
proc apply_reserve {} {
  global reserve_registers reserve_setup_uncertainty_ps
  if {![info exists reserve_registers]} {
    return
  }
  set pins {}
  foreach pattern $reserve_registers {
    foreach cell [get_cells -quiet $pattern] {
      lappend pins {*}[get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
    }
  }
  if {![llength $pins]} {
    error "the S7 reserve names no register clock pin: $reserve_registers"
  }
  set_clock_uncertainty -setup $reserve_setup_uncertainty_ps $pins
  puts [format "reserve: %d S7 clock pins timed with %.0f ps of setup uncertainty" [llength $pins] \
    $reserve_setup_uncertainty_ps]
}

proc check_constrained {} {
  tee -variable report -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks}
  if {[string trim $report] ne ""} {
    error "timing setup is incomplete:\n$report"
  }
}

# Every macro is placed inside the core, on the manufacturing grid, and clear of the others.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros [lsearch -all -inline -exact -not [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : ""}
  }] ""]
  set faults {}
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {![$macro isPlaced]} {
      lappend faults "$name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$macro getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getName] >= [$second getName]} continue
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[$first getName] overlaps [$second getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "illegal macros:\n[join $faults \n]"
  }
}

# Every supply pin of every instance is on a supply net. With the cells legal, each net must also
# pass the grid check, which cannot judge cells between rows after global placement.
proc check_supplies {{grid 1}} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are unconnected, first [lrange $open 0 9]"
  }
  if {$grid} {
    foreach net {VDD VSS} {
      check_power_grid -net $net
    }
  }
}

# Macro instances whose names match a pattern, in the order of the slice index in their names.
proc find_blocks {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_block_names $found]
}

proc compare_block_names {first second} {
  regexp {([0-9]+)\D*$} [$first getName] -> a
  regexp {([0-9]+)\D*$} [$second getName] -> b
  if {![info exists a] || ![info exists b]} {
    return [string compare [$first getName] [$second getName]]
  }
  return [expr {$a - $b}]
}
