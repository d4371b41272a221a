# Area figures of the current database, in um2. Taps and macros count toward utilization.
proc area_figures {{block ""}} {
  if {$block eq ""} {
    set block [ord::get_db_block]
  }
  set cells 0.0
  set taps 0.0
  set macros 0.0
  set count 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
      set taps [expr {$taps + $area}]
    } else {
      set cells [expr {$cells + $area}]
      incr count
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  return [dict create core_width [expr {[$core dx] / 1000.0}] core_height [expr {[$core dy] / 1000.0}] \
    core_area $core_area cell_area $cells tap_area $taps macro_area $macros cells $count \
    slvt_pct [expr {$count ? 100.0 * $slvt / $count : 0}] \
    utilization_pct [expr {100.0 * ($cells + $taps + $macros) / $core_area}]]
}

proc write_figures {file figures} {
  set handle [open $file w]
  dict for {key value} $figures {
    if {[string is double -strict $value] && ![string is integer -strict $value]} {
      set value [format %.3f $value]
    }
    puts $handle "$key $value"
  }
  close $handle
}

proc report_floorplan {file} {
  set figures [area_figures]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
      dict incr figures "pins_[pin_side [$pin getBBox]]"
    }
  }
  write_figures $file $figures
  puts [format "floorplan: core %.2f x %.2f um, utilization %.1f%%" \
    [dict get $figures core_width] [dict get $figures core_height] [dict get $figures utilization_pct]]
}

# The die edge that a pin box touches.
proc pin_side {box} {
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

# Worst and total negative slack at the slow corner, worst hold at the fast one, and the worst paths.
proc report_timing_summary {prefix} {
  set wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene ss] max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]
  set handle [open $prefix.timing w]
  puts $handle [format "setup_wns_ss_ps %.1f\nsetup_tns_ss_ps %.1f\nhold_wns_ff_ps %.1f" $wns $tns $hold]
  close $handle
  puts [format "timing: setup WNS %.1f ps, TNS %.1f ps at SS; hold WNS %.1f ps at FF" $wns $tns $hold]
  report_checks -path_delay max -scenes ss -group_path_count 200 -format end -digits 1 > $prefix.setup_ends.rpt
  report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} -digits 1 > $prefix.setup.rpt
  report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 > $prefix.hold.rpt
}

# Global routing with congestion allowed, for an overflow estimate of the placement.
proc report_congestion {prefix} {
  global signal_layers
  set_global_routing_layer_adjustment [lindex $signal_layers 0]-[lindex $signal_layers 1] 0.3
  global_route -allow_congestion -congestion_report_file $prefix.congestion.rpt -verbose
}

proc save_layout_image {file} {
  set options {}
  foreach control {Nets/Power Nets/Ground} {
    lappend options -display_option [list $control false]
  }
  # Cells are drawn only when they span a few pixels, so the image is made 1,200 pixels wide and then halved.
  set resolution [expr {[[[ord::get_db_block] getDieArea] dx] / 1000.0 / 1200}]
  if {[catch {save_image -resolution $resolution {*}$options $file.full.png} message]} {
    error "layout image: $message"
  }
  exec convert $file.full.png -resize 50% $file
  file delete $file.full.png
}

# A block view's clock tree paths, rising edge, in ps.
proc view_clock_window {lib pin} {
  set text [read [set channel [open $lib]]]
  close $channel
  set window {}
  foreach kind {min max} {
    set pattern [format {pin\("%s"\).*?timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} \
      $pin $kind]
    if {![regexp $pattern $text -> value]} {
      error "no ${kind}_clock_tree_path on $pin in $lib"
    }
    lappend window $value
  }
  return $window
}

# Clock arrival at every register and macro clock pin of clk_core, late at the slow corner and
# early at the fast one. Skew here is the spread of arrivals at one corner. Insertion counts from
# the clock port, since the driver that the SDC puts on the port stands for the top's last clock
# buffer. A block's clock pin stands for its own registers, whose arrivals span the pin's arrival
# plus the view's clock tree paths.
proc report_clock_sinks {prefix} {
  global macro_clock_pins block_clock_pin block_view_slow block_view_fast
  set port_net [[[ord::get_db_block] findBTerm clk_core] getNet]
  set port_loads [get_pins -of_objects [get_nets [$port_net getName]]]
  set pins {}
  foreach pin [all_registers -clock_pins -clock clk_core] {
    lappend pins [get_full_name $pin]
  }
  foreach macro [find_blocks .] {
    foreach pin $macro_clock_pins {
      lappend pins "[$macro getName]/$pin"
    }
  }
  set windows {ss {0 0} ff {0 0}}
  if {[info exists block_clock_pin]} {
    set windows [dict create ss [view_clock_window $block_view_slow $block_clock_pin] \
      ff [view_clock_window $block_view_fast $block_clock_pin]]
  }
  set figures [dict create sinks 0]
  set corners {ss arrival_max_rise ff arrival_min_rise}
  foreach {corner property} $corners {
    set arrivals($corner) {}
  }
  set handle [open $prefix.clock_sinks.rpt w]
  foreach name [lsort -unique $pins] {
    set pin [get_pins $name]
    set block [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
    set line $name
    foreach {corner property} $corners {
      set arrival [get_property $pin $property]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "no clock arrival at $name"
      }
      if {[$block isBlock] && [info exists block_clock_pin]} {
        foreach offset [dict get $windows $corner] {
          lappend arrivals($corner) [expr {$arrival + $offset}]
          append line [format " %.1f" [expr {$arrival + $offset}]]
        }
      } else {
        lappend arrivals($corner) $arrival
        append line [format " %.1f" $arrival]
      }
    }
    puts $handle $line
    dict incr figures sinks
  }
  close $handle
  foreach {corner property} $corners {
    set port [tcl::mathfunc::min {*}[lmap pin $port_loads {get_property $pin $property}]]
    set values $arrivals($corner)
    set high [tcl::mathfunc::max {*}$values]
    set low [tcl::mathfunc::min {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set figures port_arrival_${corner}_ps $port
    dict set figures insertion_max_${corner}_ps [expr {$high - $port}]
    dict set figures insertion_min_${corner}_ps [expr {$low - $port}]
    dict set figures insertion_mean_${corner}_ps [expr {$mean - $port}]
    dict set figures skew_${corner}_ps [expr {$high - $low}]
  }
  foreach macro [find_blocks .] {
    foreach pin $macro_clock_pins {
      dict set figures "[$macro getName]/${pin}_arrival_ss_ps" [get_property [get_pins "[$macro getName]/$pin"] arrival_max_rise]
    }
  }
  write_figures $prefix.clock $figures
  # report_clock_skew is left out: after repair_timing at the top, with slice views that carry
  # the SDC's derates, it aborts the session on an index past a vertex table (OpenSTA 26Q2). The
  # skew figures above come from the arrivals themselves.
  report_clock_latency -digits 1 > $prefix.clock_latency.rpt
  puts [format "clock: %d sinks, insertion %.1f to %.1f ps and skew %.1f ps at SS, skew %.1f ps at FF" \
    [dict get $figures sinks] [dict get $figures insertion_min_ss_ps] [dict get $figures insertion_max_ss_ps] \
    [dict get $figures skew_ss_ps] [dict get $figures skew_ff_ps]]
  return [dict create insertion_max_ps [dict get $figures insertion_max_ss_ps] \
    skew_ps [tcl::mathfunc::max [dict get $figures skew_ss_ps] [dict get $figures skew_ff_ps]]]
}
