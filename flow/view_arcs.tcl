# ARCS WITH OCV
# write_timing_model leaves out set_timing_derate, which made the slow view of the slice 38 ps
# kinder than the layout at ctx_req_addr[0] and about 20 ps on hold and clock to output. Each arc
# of the model in $view.model is measured again from its port with the SDC's derates, at zero
# uncertainty, since the reader applies its own, and written to $view. Check arcs take the
# derated value. A check arc measured without derates must give back the model's own value first,
# so an arc that this script times otherwise than write_timing_model stops the view.
#
# Delay arcs are late in the slow and typical views and early in the fast one, where they serve
# hold. The model's value at the SDC's load need not be the measurement without derates: on run
# 18's databases the fast model of the top lay 6.3 to 17.2 ps above the earliest path of the same
# arc (write_timing_model writes the latest path of each output in every view), and the slow model
# of the slice 5.4 ps below the latest path at ctx_rsp_rdata[59]. So each delay table keeps the
# model's slope over the load and is moved to give the derated measurement at the SDC's load of
# its port, and the session reports how far the model lay from the measurement.
set delay_kind [expr {$corner eq "ff" ? "min" : "max"}]

# MODEL ARCS
# Each timing group of the model by pin, related clock and type.
proc model_groups {file} {
  set groups {}
  set input [open $file]
  set pin ""
  set related ""
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set related ""
    } elseif {[regexp {related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
      if {$type in {min_clock_tree_path max_clock_tree_path}} {
        set related $pin
      }
      if {$related eq ""} {
        error "$pin $type: no related pin in $file"
      }
      lappend groups [list $pin $related $type]
      set related ""
    }
  }
  close $input
  return $groups
}
set model_arcs [model_groups $view.model]

# HARD BLOCKS
# The clock tree paths of each block view that the session reads (block_views), by cell and
# clock pin.
proc block_tree_paths {file} {
  set trees {}
  set input [open $file]
  set cell ""
  set pin ""
  set type ""
  set edge ""
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*cell\s*\("?([^")]+)"?\)} $line -> cell]} {
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
    } elseif {$type in {min_clock_tree_path max_clock_tree_path} && $edge ne "" &&
              [regexp {^\s*values\("([^"]+)"\)} $line -> value]} {
      dict set trees $cell $pin $type $edge [string trim $value]
      set edge ""
    }
  }
  close $input
  set result {}
  dict for {cell pins} $trees {
    dict for {pin types} $pins {
      foreach type {min_clock_tree_path max_clock_tree_path} {
        foreach edge {rise fall} {
          if {![dict exists $types $type $edge]} {
            error "$file: $cell/$pin has no $type $edge"
          }
        }
      }
      lappend result $cell $pin $types
    }
  }
  return $result
}
set block_trees {}
if {[info exists block_views]} {
  foreach block_view $block_views {
    lappend block_trees {*}[block_tree_paths $block_view]
  }
}

set check_types {setup_rising setup_falling hold_rising hold_falling}
set delay_types {rising_edge falling_edge}
set tree_types {min_clock_tree_path max_clock_tree_path}
foreach group $model_arcs {
  lassign $group pin related type
  if {$type ni [concat $check_types $delay_types $tree_types]} {
    error "$pin: timing type $type of the model is not measured here"
  }
  if {[llength [get_clocks -quiet $related]] != 1} {
    error "$pin $type: related pin $related is not a clock"
  }
}

# MEASUREMENT CONSTRAINTS
# Every port is timed from its own group's clock, one clock at a time. write_timing_model times
# a path from a port as the plain check and keeps only false paths, so the measurement drops the
# setup exceptions that start at ports (the resets' max_delay) as well.
foreach clock [all_clocks] {
  set_clock_uncertainty 0 $clock
}
unset_path_exceptions -setup -from [all_inputs -no_clocks]

# INPUT SLEW
# write_timing_model gives each check arc one value, at the ideal slew that a port without a
# driving cell has. On T8 the top drove slice inputs at up to 190 ps of slew at SS, and flat timing
# found the register files' wdata_in of slices 0 and 4 46.6 ps late where the views passed: the
# slice's first buffer alone took 208 ps behind that slew. Each check arc of the views is
# therefore a table over the input pin's slew, measured at these slews, so that the reader times
# each pin at the slew that it delivers there.
set view_input_slews {0 20 50 100 200}

# OUTPUT LOAD
# The views carry no max_capacitance on the slice's outputs. Commit a0fd7db gave each output pin
# the SDC's 4 fF load as its limit, after T9's worst routed path (ctx_rsp_valid of slice 4 driving
# 21.3 fF of top wire). The top T10a, with that limit, found 772 capacitance violations at
# placement (T9: 10) and stopped in the clock tree stage's hold repair (RSZ-0060); T10b, without
# it, stopped there the same way, so the limit was not that stop's cause (runs/run12-t10.rst).
# T10 keeps T9's views so that the broadcast placement is judged alone; the limit comes back once
# a top has run with it.

# A search from a port that names no endpoint visits every endpoint of the design, about a
# second on the top for each arc. The search is therefore limited to the port's fan-out
# endpoints, and the worst path of the group's clock is taken. A capture at the falling edge
# keeps the search by clock edge.
proc check_path {pin edge delay capture clock} {
  if {$capture eq "-fall_to"} {
    return [lindex [find_timing_paths -path_delay $delay -${edge}_from [get_ports $pin] -fall_to $clock \
                      -sort_by_slack -group_path_count 1] 0]
  }
  set endpoints [get_fanout -from [get_ports $pin] -endpoints_only -flat]
  if {![llength $endpoints]} {
    return ""
  }
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -${edge}_from [get_ports $pin] -to $endpoints \
                  -sort_by_slack -group_path_count 1 -endpoint_path_count 1] {
    set end_clock [get_property $path endpoint_clock]
    if {$end_clock eq "" || [get_full_name $end_clock] ne [get_full_name $clock]} continue
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

# A check arc counts from the capture edge and a delay arc from the launch edge. Ports are
# launched and captured at the clock's rising edge with zero delay outside, so a setup capture
# is a period (or half a period for a falling edge) after the launch, and a hold capture a
# period before that.
proc measure_arcs {groups delay_kind slews} {
  set arcs [dict create]
  foreach clock [all_clocks] {
    set clock_name [get_full_name $clock]
    set period [get_property $clock period]
    set inputs {}
    set outputs {}
    foreach group $groups {
      lassign $group pin related type
      if {$related ne $clock_name} continue
      if {$type in $::check_types} {
        lappend inputs $pin
      } elseif {$type in $::delay_types} {
        lappend outputs $pin
      }
    }
    set inputs [lsort -unique $inputs]
    set outputs [lsort -unique $outputs]
    if {[llength $inputs]} {
      set_input_delay 0 -clock $clock [get_ports $inputs]
    }
    if {[llength $outputs]} {
      set_output_delay 0 -clock $clock [get_ports $outputs]
    }

    # CHECK ARCS
    foreach slew $slews {
      if {[llength $inputs]} {
        set_input_transition $slew [get_ports $inputs]
      }
      foreach group $groups {
        lassign $group pin related type
        if {$related ne $clock_name || $type ni $::check_types} continue
        lassign [split $type _] check clock_edge
        set capture [expr {$clock_edge eq "rising" ? "-rise_to" : "-fall_to"}]
        set delay [expr {$check eq "setup" ? "max" : "min"}]
        set setup_edge [expr {$clock_edge eq "rising" ? $period : $period / 2.0}]
        foreach edge {rise fall} {
          set path [check_path $pin $edge $delay $capture $clock]
          if {$path eq ""} continue
          set slack [get_property $path slack]
          if {$check eq "setup"} {
            set value [expr {$setup_edge - $slack}]
          } else {
            set value [expr {-$slack - ($setup_edge - $period)}]
          }
          set values [expr {[dict exists $arcs $pin $related $type $edge] ? [dict get $arcs $pin $related $type $edge] : {}}]
          lappend values $value
          dict set arcs $pin $related $type $edge $values
        }
      }
    }
    if {[llength $inputs]} {
      set_input_transition 0 [get_ports $inputs]
    }

    # DELAY ARCS
    foreach group $groups {
      lassign $group pin related type
      if {$related ne $clock_name || $type ni $::delay_types} continue
      set launch_edge [expr {$type eq "rising_edge" ? 0.0 : $period / 2.0}]
      set launch [expr {$type eq "rising_edge" ? "-rise_from" : "-fall_from"}]
      foreach edge {rise fall} {
        set path [lindex [find_timing_paths -path_delay $delay_kind $launch $clock -${edge}_to [get_ports $pin] \
                            -sort_by_slack -group_path_count 1] 0]
        if {$path eq ""} continue
        set slack [get_property $path slack]
        if {$delay_kind eq "max"} {
          set value [expr {$period - $slack - $launch_edge}]
        } else {
          set value [expr {$slack - $launch_edge}]
        }
        dict set arcs $pin $related $type $edge $value
      }
      # The SDC's load of the port, in the model's unit of fF.
      set port [lindex [get_ports $pin] 0]
      dict set ::view_output_loads $pin [expr {([sta::port_ext_pin_cap $port $delay_kind] + \
        [sta::port_ext_wire_cap $port $delay_kind]) * 1e15}]
    }

    # CLOCK TREE PATHS
    # write_timing_model takes the earliest register early and the latest late. The view gets
    # both late in the slow and typical views and both early in the fast one instead, so that
    # their spread is the skew at one corner and matches the reader's own arrivals. A falling
    # arrival counts from the falling edge. A hard block's clock pin counts with the clock tree
    # paths of its own view added. write_timing_model picks that pin by the sum but writes the
    # top's part alone, so the model's figure is checked that way and the view takes the sum.
    set sinks {}
    set block_pins {}
    foreach {cell clock_pin trees} $::block_trees {
      foreach instance [get_cells -quiet -hierarchical -filter "ref_name == $cell"] {
        set pin [get_pins -quiet [get_full_name $instance]/$clock_pin]
        if {$pin eq "" || $clock_name ni [lmap pin_clock [get_property $pin clocks] {get_full_name $pin_clock}]} continue
        lappend sinks [list $pin [dict get $trees min_clock_tree_path] [dict get $trees max_clock_tree_path]]
        dict set block_pins [get_full_name $pin] 1
      }
    }
    foreach pin [all_registers -clock_pins -clock $clock] {
      if {[dict exists $block_pins [get_full_name $pin]]} continue
      lappend sinks [list $pin {rise 0.0 fall 0.0} {rise 0.0 fall 0.0}]
    }
    if {[llength $sinks]} {
      foreach edge {rise fall} {
        set edge_time [expr {$edge eq "rise" ? 0.0 : $period / 2.0}]
        set early_total {}
        set late_total {}
        set early_pin {}
        set late_pin {}
        set view_early {}
        set view_late {}
        foreach sink $sinks {
          lassign $sink pin internal_min internal_max
          set early [expr {[get_property $pin arrival_min_$edge] - $edge_time}]
          set late [expr {[get_property $pin arrival_max_$edge] - $edge_time}]
          set corner_arrival [expr {[get_property $pin arrival_${delay_kind}_$edge] - $edge_time}]
          lappend early_total [expr {$early + [dict get $internal_min $edge]}]
          lappend late_total [expr {$late + [dict get $internal_max $edge]}]
          lappend early_pin $early
          lappend late_pin $late
          lappend view_early [expr {$corner_arrival + [dict get $internal_min $edge]}]
          lappend view_late [expr {$corner_arrival + [dict get $internal_max $edge]}]
        }
        set first [lindex [lsort -real -indices $early_total] 0]
        set last [lindex [lsort -real -decreasing -indices $late_total] 0]
        dict set arcs $clock_name $clock_name min_clock_tree_path $edge [lindex $early_pin $first]
        dict set arcs $clock_name $clock_name max_clock_tree_path $edge [lindex $late_pin $last]
        dict set arcs $clock_name $clock_name view_min_clock_tree_path $edge [tcl::mathfunc::min {*}$view_early]
        dict set arcs $clock_name $clock_name view_max_clock_tree_path $edge [tcl::mathfunc::max {*}$view_late]
      }
    }
  }
  return $arcs
}
set view_output_loads [dict create]
set derated [measure_arcs $model_arcs $delay_kind $view_input_slews]
foreach type {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $type
  set_timing_derate -late 1.0 $type
}
set derated_macros [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $derated_macros]} {
  set_timing_derate -early 1.0 -cell_delay $derated_macros
  set_timing_derate -late 1.0 -cell_delay $derated_macros
}
set plain [measure_arcs $model_arcs $delay_kind {0}]

# A table's value at a load, linear between its points and beyond its ends.
proc table_value {index values load} {
  set last [expr {[llength $index] - 1}]
  for {set point 0} {$point < $last - 1 && $load > [lindex $index [expr {$point + 1}]]} {incr point} {}
  set x0 [lindex $index $point]
  set x1 [lindex $index [expr {$point + 1}]]
  set y0 [lindex $values $point]
  set y1 [lindex $values [expr {$point + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# VIEW
# The model is rewritten line by line: a pin opens, a timing group names its clock and type, and
# the next values line of a rise or fall group takes the new figures. A check arc's group becomes
# a table over the input slews, whose template goes in ahead of the model's first one.
set input [open $view.model]
set output [open $view w]
set pin ""
set related ""
set type ""
set edge ""
set changed 0
set template 0
set model_offsets {}
set view_moves {}
while {[gets $input line] >= 0} {
  if {!$template && [regexp {^(\s*)lu_table_template\(} $line -> indent]} {
    puts $output "${indent}lu_table_template(view_input_slew) \{"
    puts $output "${indent}  variable_1 : constrained_pin_transition;"
    puts $output "${indent}  index_1(\"[join [lmap slew $view_input_slews {format %.5f $slew}] {, }]\");"
    puts $output "${indent}\}"
    set template 1
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
    set related ""
  } elseif {[regexp {related_pin : "([^"]+)";} $line -> related]} {
  } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
    if {$type in $tree_types} {
      set related $pin
    }
  } elseif {[regexp {^\s*(cell|rise|fall)_(rise|fall|constraint)\(} $line -> first second]} {
    set edge [expr {$second eq "constraint" ? $first : $second}]
    set index {}
    if {$type in $check_types} {
      if {![regsub {\(scalar\)} $line {(view_input_slew)} line]} {
        error "$pin $type: the model's check arc is not scalar: $line"
      }
    }
  } elseif {[regexp {^\s*index_1\("([^"]+)"\)} $line -> numbers] && $edge ne ""} {
    set index [lmap value [split $numbers ,] {string trim $value}]
  } elseif {[regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head numbers tail] && $edge ne ""} {
    if {![dict exists $plain $pin $related $type $edge] || ![dict exists $derated $pin $related $type $edge]} {
      error "no measured arc for $pin $related $type $edge in $view.model"
    }
    set before [dict get $plain $pin $related $type $edge]
    set after [dict get $derated $pin $related $type $edge]
    set values [split $numbers ,]
    if {$type in [concat $check_types $tree_types]} {
      if {[llength $before] != 1 || abs([lindex $values 0] - $before) > 1.0} {
        error "$pin $related $type $edge: the model has [lindex $values 0] ps, measured without derates $before ps"
      }
      if {$type in $tree_types} {
        set after [dict get $derated $pin $related view_$type $edge]
      } elseif {[llength $after] != [llength $view_input_slews]} {
        error "$pin $type $edge: [llength $after] measurements for [llength $view_input_slews] input slews"
      }
      set values $after
    } else {
      set values [lmap value $values {string trim $value}]
      if {[llength $index] != [llength $values] || [llength $values] < 2} {
        error "$pin $related $type $edge: the model's delay table has [llength $values] values over [llength $index] loads"
      }
      set load [dict get $view_output_loads $pin]
      set model_value [table_value $index $values $load]
      lappend model_offsets [expr {$model_value - $before}]
      lappend view_moves [expr {$after - $model_value}]
      set values [lmap value $values {expr {$value + $after - $model_value}}]
    }
    set line "$head[join [lmap value $values {format %.5f $value}] ,]$tail"
    set edge ""
    incr changed
  } elseif {[regexp {transition\(} $line]} {
    set edge ""
  }
  puts $output $line
}
close $input
close $output
if {!$template} {
  error "no lu_table_template in $view.model"
}
file delete $view.model
puts "views: $changed arcs of $view written with OCV"
if {[llength $model_offsets]} {
  puts [format "views: %d delay tables; the model at the SDC's load lies %.2f to %.2f ps from the measurement without derates, and the tables move %.2f to %.2f ps" \
    [llength $model_offsets] [tcl::mathfunc::min {*}$model_offsets] [tcl::mathfunc::max {*}$model_offsets] \
    [tcl::mathfunc::min {*}$view_moves] [tcl::mathfunc::max {*}$view_moves]]
}
