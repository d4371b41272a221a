set label "view against flat"

proc fail {message} {
  global label
  puts "FAIL $label: $message"
  exit 1
}

# INPUTS
foreach name {FLAT_TOP_NETLIST FLAT_SLICE_NETLIST FLAT_TOP_SPEF FLAT_SLICE_SPEF VIEW_FILE VIEW_CORNER VIEW_ARCS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {FLAT_TOP_NETLIST FLAT_SLICE_NETLIST FLAT_TOP_SPEF FLAT_SLICE_SPEF VIEW_FILE} {
  if {![file exists $::env($name)]} {
    fail "$name names no file ($::env($name))"
  }
}
set corner $::env(VIEW_CORNER)
if {$corner ni {ss tt ff}} {
  fail "VIEW_CORNER must be ss, tt or ff"
}
set label "view against flat $corner"
set delay_kind [expr {$corner eq "ff" ? "min" : "max"}]

# VIEW ARCS
# Each arc is pin, related clock and timing type. A check arc is read at the first input slew
# (0 ps), and a delay arc at the SDC's 4 fF load, between the two table points around it.
set load 4.0
proc view_value {file pin related type edge load} {
  set input [open $file]
  set text [read $input]
  close $input
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    fail "no pin $pin in $file"
  }
  set rest [string range $text $start end]
  set next [string first "\n    pin(" $rest 1]
  if {$next > 0} {
    set rest [string range $rest 0 $next]
  }
  set table [expr {$type in {rising_edge falling_edge} ? "cell_$edge" : "${edge}_constraint"}]
  foreach group [lrange [split [string map [list "timing()" \x01] $rest] \x01] 1 end] {
    if {![regexp "related_pin : \"$related\";" $group] || ![regexp "timing_type : $type;" $group]} continue
    # The pattern is built from a braced word, whose escaped braces do not count in the proc's body.
    set pattern [string cat $table {\([^)]*\) \{([^\}]*)\}}]
    if {![regexp $pattern $group -> body]} {
      fail "$pin $type: no $table table"
    }
    regexp {values\("([^"]+)"\)} $body -> numbers
    set values [lmap value [split $numbers ,] {string trim $value}]
    if {![regexp {index_1\("([^"]+)"\)} $body -> index] || $type ni {rising_edge falling_edge}} {
      return [lindex $values 0]
    }
    set index [lmap value [split $index ,] {string trim $value}]
    for {set i 1} {$i < [llength $index]} {incr i} {
      set low [lindex $index [expr {$i - 1}]]
      set high [lindex $index $i]
      if {$load <= $high || $i == [llength $index] - 1} {
        set low_value [lindex $values [expr {$i - 1}]]
        set high_value [lindex $values $i]
        return [expr {$low_value + ($high_value - $low_value) * ($load - $low) / ($high - $low)}]
      }
    }
  }
  fail "no $type arc of $pin to $related in $file"
}

# LIBRARIES
# As in the flat timing check, the slice's own view stays unread, so that npa_slice links to its
# gate netlist.
source flow/platform.tcl
suppress_msg 1212 1111
foreach lib [cell_libs [string toupper $corner] {L R SL}] {
  read_liberty $lib
}
read_liberty $macro_lib

# NETLISTS AND PARASITICS
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design npa_top
set slices [get_cells -hierarchical -filter "ref_name == npa_slice"]
if {[llength $slices] != 8} {
  fail "found [llength $slices] npa_slice instances, not eight"
}
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
}

# CONSTRAINTS
# The views are written without a driving cell and with the SDC's derates. Each arc is measured
# here as the view session measures it: zero delay outside, zero uncertainty, and the plain setup
# check on ports whose max_delay write_timing_model ignores.
set view_model 1
set ::clock_tree_built 1
read_sdc constraints/npa_top.sdc
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
foreach clock [all_clocks] {
  set_clock_uncertainty 0 $clock
}
unset_path_exceptions -setup -from [all_inputs -no_clocks]
set_input_transition 0 [all_inputs -no_clocks]

# ARCS
set worst 0.0
foreach arc $::env(VIEW_ARCS) {
  lassign [split $arc :] pin related type edge
  set clock [get_clocks $related]
  set period [get_property $clock period]
  if {$type in {setup_rising hold_rising}} {
    set_input_delay 0 -clock $clock [get_ports $pin]
    set delay [expr {$type eq "setup_rising" ? "max" : "min"}]
    set path [lindex [find_timing_paths -path_delay $delay -${edge}_from [get_ports $pin] -rise_to $clock \
                        -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} {
      fail "no path from $pin to $related"
    }
    set slack [get_property $path slack]
    set flat [expr {$type eq "setup_rising" ? $period - $slack : -$slack}]
  } elseif {$type eq "rising_edge"} {
    set_output_delay 0 -clock $clock [get_ports $pin]
    set path [lindex [find_timing_paths -path_delay $delay_kind -rise_from $clock -${edge}_to [get_ports $pin] \
                        -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} {
      fail "no path from $related to $pin"
    }
    set slack [get_property $path slack]
    set flat [expr {$delay_kind eq "max" ? $period - $slack : $slack}]
  } else {
    fail "timing type $type is not compared here"
  }
  set view [view_value $::env(VIEW_FILE) $pin $related $type $edge $load]
  set difference [expr {$view - $flat}]
  puts [format "arc %-16s %-4s %-13s %-4s view %9.2f ps  flat %9.2f ps  view - flat %7.2f ps" $pin $related $type \
          $edge $view $flat $difference]
  if {abs($difference) > abs($worst)} {
    set worst $difference
  }
}
puts [format "DONE $label: largest view - flat %.2f ps over %d arcs" $worst [llength $::env(VIEW_ARCS)]]
