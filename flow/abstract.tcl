source flow/load.tcl
source flow/checks.tcl
read_db $out/closed.odb
set corner $::env(VIEW_CORNER)
set role [dict get {ss slow tt typical ff fast} $corner]

# CONSTRAINTS
# With view_model set, the SDC puts no driving cell on any port, because write_timing_model
# would count the driver's delay into every arc of the model.
set view_model 1
set ::clock_tree_built 1
read_constraints $sdc_file
read_spef -corner $corner $out/closed.spef

# VIEWS
file mkdir $out/views
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/views/$design.lef
}
set view $out/views/${design}_$role.lib
write_timing_model -scene $corner -library_name ${design}_$role -cell_name $design $view.model

# ARCS WITH OCV
# write_timing_model leaves out set_timing_derate, which made the slow view of the slice 38 ps
# kinder than the layout at ctx_req_addr[0] and about 20 ps on hold and clock to output. Each
# arc is measured again from the port with the SDC's derates, at zero uncertainty, since the top
# applies its own. Check arcs take the derated value. Delay arcs take the derated change at the
# SDC's load, late in the slow and typical views and early in the fast one, where they serve
# hold. A measurement without derates must give back the model's own value first. The slice has
# one clock. The top's views, which only integration reads, keep the model as written.
if {$level ne "slice"} {
  file rename -force $view.model $view
  exit
}
set_input_delay 0 -clock clk_core [all_inputs -no_clocks]
set_output_delay 0 -clock clk_core [all_outputs]
set_clock_uncertainty 0 [get_clocks clk_core]
set view_period [get_property [get_clocks clk_core] period]
set delay_kind [expr {$corner eq "ff" ? "min" : "max"}]
# INPUT SLEW
# write_timing_model gives each check arc one value, at the ideal slew that a port without a
# driving cell has. On T8 the top drove slice inputs at up to 190 ps of slew at SS, and flat timing
# found the register files' wdata_in of slices 0 and 4 46.6 ps late where the views passed: the
# slice's first buffer alone took 208 ps behind that slew. Each check arc of the views is
# therefore a table over the input pin's slew, measured at these slews, so that the top times each
# pin at the slew that it delivers there.
set view_input_slews {0 20 50 100 200}

# OUTPUT LOAD
# The views carry no max_capacitance on the slice's outputs. Commit a0fd7db gave each output pin
# the SDC's 4 fF load as its limit, after T9's worst routed path (ctx_rsp_valid of slice 4 driving
# 21.3 fF of top wire). The top T10a, with that limit, found 772 capacitance violations at
# placement (T9: 10) and stopped in the clock tree stage's hold repair (RSZ-0060); T10b, without
# it, stopped there the same way, so the limit was not that stop's cause (runs/run12-t10.rst).
# T10 keeps T9's views so that the broadcast placement is judged alone; the limit comes back once
# a top has run with it.
proc measure_arcs {delay_kind slews} {
  set arcs [dict create]
  foreach slew $slews {
    set_input_transition $slew [all_inputs -no_clocks]
    foreach port [all_inputs -no_clocks] {
      foreach edge {rise fall} {
        foreach {kind delay} {setup_rising max hold_rising min} {
          set path [lindex [find_timing_paths -path_delay $delay -${edge}_from $port -sort_by_slack -group_path_count 1] 0]
          if {$path eq ""} continue
          set slack [get_property $path slack]
          set name [get_full_name $port]
          set values [expr {[dict exists $arcs $name $kind $edge] ? [dict get $arcs $name $kind $edge] : {}}]
          lappend values [expr {$kind eq "setup_rising" ? $::view_period - $slack : -$slack}]
          dict set arcs $name $kind $edge $values
        }
      }
    }
  }
  set_input_transition 0 [all_inputs -no_clocks]
  foreach port [all_outputs] {
    foreach edge {rise fall} {
      set path [lindex [find_timing_paths -path_delay $delay_kind -${edge}_to $port -sort_by_slack -group_path_count 1] 0]
      if {$path eq ""} continue
      set slack [get_property $path slack]
      dict set arcs [get_full_name $port] rising_edge $edge [expr {$delay_kind eq "max" ? $::view_period - $slack : $slack}]
    }
  }
  # write_timing_model takes the earliest register early and the latest late. The view gets both
  # late in the slow and typical views and both early in the fast one instead, so that their
  # spread is the skew at one corner and matches the top's own arrivals. A falling arrival counts
  # from the falling edge.
  set sinks [all_registers -clock_pins -clock clk_core]
  foreach edge {rise fall} {
    set edge_time [expr {$edge eq "rise" ? 0.0 : $::view_period / 2.0}]
    set early [lmap pin $sinks {get_property $pin arrival_min_$edge}]
    set late [lmap pin $sinks {get_property $pin arrival_max_$edge}]
    set corner [lmap pin $sinks {get_property $pin arrival_${delay_kind}_$edge}]
    dict set arcs clk_core min_clock_tree_path $edge [expr {[tcl::mathfunc::min {*}$early] - $edge_time}]
    dict set arcs clk_core max_clock_tree_path $edge [expr {[tcl::mathfunc::max {*}$late] - $edge_time}]
    dict set arcs clk_core view_min_clock_tree_path $edge [expr {[tcl::mathfunc::min {*}$corner] - $edge_time}]
    dict set arcs clk_core view_max_clock_tree_path $edge [expr {[tcl::mathfunc::max {*}$corner] - $edge_time}]
  }
  return $arcs
}
set derated [measure_arcs $delay_kind $view_input_slews]
foreach type {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $type
  set_timing_derate -late 1.0 $type
}
set_timing_derate -early 1.0 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.0 -cell_delay [get_lib_cells */fakeregfile_128x64]
set plain [measure_arcs $delay_kind {0}]

# The model is rewritten line by line: a pin opens, a timing group names its type, and the next
# values line of a rise or fall group takes the new figures. A check arc's group becomes a table
# over the input slews, whose template goes in ahead of the model's first one.
set input [open $view.model]
set output [open $view w]
set pin ""
set type ""
set edge ""
set changed 0
set template 0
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
  } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*(cell|rise|fall)_(rise|fall|constraint)\(} $line -> first second]} {
    set edge [expr {$second eq "constraint" ? $first : $second}]
    if {$type in {setup_rising hold_rising}} {
      if {![regsub {\(scalar\)} $line {(view_input_slew)} line]} {
        error "$pin $type: the model's check arc is not scalar: $line"
      }
    }
  } elseif {[regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head numbers tail] && $edge ne ""} {
    if {![dict exists $plain $pin $type $edge] || ![dict exists $derated $pin $type $edge]} {
      error "no measured arc for $pin $type $edge in $view.model"
    }
    set before [dict get $plain $pin $type $edge]
    set after [dict get $derated $pin $type $edge]
    set values [split $numbers ,]
    if {$type in {setup_rising hold_rising min_clock_tree_path max_clock_tree_path}} {
      if {[llength $before] != 1 || abs([lindex $values 0] - $before) > 1.0} {
        error "$pin $type $edge: the model has [lindex $values 0] ps, measured without derates $before ps"
      }
      if {$type in {min_clock_tree_path max_clock_tree_path}} {
        set after [dict get $derated $pin view_$type $edge]
      } elseif {[llength $after] != [llength $view_input_slews]} {
        error "$pin $type $edge: [llength $after] measurements for [llength $view_input_slews] input slews"
      }
      set values $after
    } else {
      set values [lmap value $values {expr {[string trim $value] + $after - $before}}]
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
