proc fail {message} {
  puts "FAIL handoff sdc: $message"
  exit 1
}

# INPUTS
foreach name {HANDOFF_LEVEL HANDOFF_MODE HANDOFF_NETLIST HANDOFF_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set level $::env(HANDOFF_LEVEL)
if {$level ni {slice top}} {
  fail "HANDOFF_LEVEL must be slice or top, not $level"
}
set design npa_$level
set mode $::env(HANDOFF_MODE)
set netlist $::env(HANDOFF_NETLIST)
set sdc_out $::env(HANDOFF_SDC)
set read_back [expr {[info exists ::env(HANDOFF_CHECK)] && $::env(HANDOFF_CHECK) eq "1"}]
if {[info exists ::env(HANDOFF_SIGNOFF)] && $::env(HANDOFF_SIGNOFF) ne ""} {
  set signoff_config $::env(HANDOFF_SIGNOFF)
} else {
  set signoff_config signoff/$design.toml
}
set spef ""
if {[info exists ::env(HANDOFF_SPEF)]} {
  set spef $::env(HANDOFF_SPEF)
}
set slice_views build/slice/views
if {[info exists ::env(HANDOFF_SLICE_VIEWS)] && $::env(HANDOFF_SLICE_VIEWS) ne ""} {
  set slice_views $::env(HANDOFF_SLICE_VIEWS)
}
set label "$design $mode"
set shown [regsub {\.new$} $sdc_out ""]
foreach file [list $netlist $signoff_config {*}$spef] {
  if {![file exists $file]} {
    fail "$label: no file $file"
  }
}
if {$read_back && ![file exists $sdc_out]} {
  fail "$label: no SDC $sdc_out to read back"
}

# MODE FROM THE SIGN-OFF CONFIGURATION
# Each [[mode]] table gives its name, its SDC files and any variables that sign-off sets beside
# SIGNOFF_MODE. Only the keys that this project uses are read.
proc read_file {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

set config [read_file $signoff_config]
set mode_sdc {}
set mode_vars {}
set modes {}
foreach table [regexp -all -inline -indices {\[\[mode\]\]} $config] {
  set start [expr {[lindex $table 1] + 1}]
  set end [string first "\n\[" $config $start]
  set body [string range $config $start [expr {$end < 0 ? "end" : $end}]]
  if {![regexp -line {^name\s*=\s*"([^"]+)"} $body -> name]} continue
  lappend modes $name
  if {$name ne $mode} continue
  if {[regexp -line {^sdc\s*=\s*\[(.*)\]} $body -> files]} {
    set mode_sdc [regexp -all -inline {[^",\s]+} $files]
  }
  if {[regexp -line {^vars\s*=\s*\{(.*)\}} $body -> pairs]} {
    foreach {pair key value} [regexp -all -inline {(\w+)\s*=\s*"([^"]*)"} $pairs] {
      dict set mode_vars $key $value
    }
  }
}
if {$mode ni $modes} {
  fail "$label: $signoff_config has no mode $mode (modes: $modes)"
}
if {![llength $mode_sdc]} {
  fail "$label: mode $mode in $signoff_config names no SDC"
}

# LIBRARIES
# Slow and fast corners, the two that sign-off times. The reference pin that a port delay gets
# is then the register nearest the mean arrival at both.
source flow/platform.tcl
source flow/checks.tcl
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1140
set corners {ss ff}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [cell_libs [string toupper $corner] {L R SL}] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $macro_lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
if {$level eq "top"} {
  foreach file [list $slice_views/npa_slice.lef $slice_views/npa_slice_slow.lib $slice_views/npa_slice_fast.lib] {
    if {![file exists $file]} {
      fail "$label: no slice view $file"
    }
  }
  read_lef $slice_views/npa_slice.lef
  read_liberty -corner ss $slice_views/npa_slice_slow.lib
  read_liberty -corner ff $slice_views/npa_slice_fast.lib
}

# NETLIST
read_verilog $netlist
link_design $design

# READ BACK
# A fresh session reads the written SDC alone. Every message is a fault, and writing the
# constraints again must give the same file, so nothing was lost or reinterpreted.
proc constraint_lines {file} {
  set lines {}
  foreach line [split [read_file $file] \n] {
    if {[string trim $line] eq "" || [string match "#*" [string trim $line]]} continue
    lappend lines $line
  }
  return $lines
}

if {$read_back} {
  set text [read_file $sdc_out]
  set banned [regexp -all -inline -line {^\s*(source|at_mean_arrival|mean_clock_arrival)\M.*$} $text]
  if {[llength $banned]} {
    fail "$label: $sdc_out still calls another script: [lindex $banned 0]"
  }
  if {[catch {tee -variable messages [list read_sdc $sdc_out]} message]} {
    fail "$label: $sdc_out does not read back: [lindex [split $message \n] 0]"
  }
  set complaints [regexp -all -inline -line {^.*(Warning|Error|WARNING|ERROR).*$} $messages]
  if {[llength $complaints]} {
    fail "$label: reading $sdc_out gave [llength $complaints] messages, first: [lindex $complaints 0]"
  }
  if {![llength [all_clocks]]} {
    fail "$label: $sdc_out defines no clock"
  }
  set again [file rootname $sdc_out].readback.sdc
  write_sdc -no_timestamp $again
  set written [constraint_lines $sdc_out]
  set rewritten [constraint_lines $again]
  file delete $again
  if {$written ne $rewritten} {
    set index 0
    while {[lindex $written $index] eq [lindex $rewritten $index]} {
      incr index
    }
    fail "$label: $sdc_out reads back differently from line [expr {$index + 1}] of its constraints:\n  [lindex $written $index]\n  [lindex $rewritten $index]"
  }
  puts "PASS handoff sdc $label: $shown reads back alone, [llength $written] constraints, [llength [all_clocks]] clocks"
  exit 0
}

# PARASITICS
# Read before the SDC, as sign-off does, because at_mean_arrival measures the routed clock tree.
if {$spef ne ""} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# CONSTRAINTS
# The variables that sign-off sets for the mode, and a built clock tree, as in a whole run.
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
dict for {key value} $mode_vars {
  set ::$key $value
  set ::env($key) $value
}
set ::clock_tree_built 1
foreach file $mode_sdc {
  if {[catch {read_constraints $file} message]} {
    fail "$label: $file: $message"
  }
}
if {![llength [all_clocks]]} {
  fail "$label: $mode_sdc defines no clock"
}

# RESOLVED SDC
file mkdir [file dirname $sdc_out]
write_sdc -no_timestamp $sdc_out.body
set spef_note [expr {$spef eq "" ? "without parasitics" : "with [file tail $spef]"}]
set header [list \
  "# $design, mode $mode: [join $mode_sdc {, }] as $signoff_config reads it, resolved on" \
  "# [file tail $netlist] $spef_note by scripts/handoff_sdc.tcl. A port delay with -reference_pin" \
  "# counts from the clock arrival at that register, the one nearest the mean arrival at SS and FF."]

# The mean register arrival of each clock, which the logic outside must see at its own registers.
if {[info commands mean_clock_arrival] ne ""} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set times {}
    foreach corner $corners {
      lappend times "[format %.1f [mean_clock_arrival $name $corner]] ps at [string toupper $corner]"
    }
    lappend header "# $name mean register arrival: [join $times {, }]"
  }
}

set output [open $sdc_out w]
puts $output [join $header \n]
puts -nonewline $output [read_file $sdc_out.body]
close $output
file delete $sdc_out.body
puts "handoff sdc $label: wrote $shown"
