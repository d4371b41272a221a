set label "stage slack"

proc fail {message} {
  global label
  puts "FAIL $label: $message"
  exit 1
}

# INPUTS
foreach name {STAGE_NETLIST STAGE_SPEF STAGE_REGISTERS STAGE_MIN_PS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {STAGE_NETLIST STAGE_SPEF} {
  if {![file exists $::env($name)]} {
    fail "$name names no file ($::env($name))"
  }
}

# SLICE AT SS
source flow/platform.tcl
suppress_msg 1212 1111
foreach lib [cell_libs SS {L R SL}] {
  read_liberty $lib
}
read_liberty $macro_lib
read_verilog $::env(STAGE_NETLIST)
link_design npa_slice
read_spef $::env(STAGE_SPEF)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/npa_slice.sdc
if {[info exists ::env(STAGE_EXTRA_SDC)] && $::env(STAGE_EXTRA_SDC) ne ""} {
  read_sdc $::env(STAGE_EXTRA_SDC)
}

# ENDPOINTS
# The D pins of the named registers, and the worst setup slack over them.
set pins {}
foreach pattern $::env(STAGE_REGISTERS) {
  foreach cell [get_cells -hierarchical $pattern] {
    lappend pins {*}[get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"]
  }
}
if {![llength $pins]} {
  fail "no register matches $::env(STAGE_REGISTERS)"
}
set worst inf
set worst_pin ""
foreach pin $pins {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    fail "[get_full_name $pin] is not timed"
  }
  if {$slack < $worst} {
    set worst $slack
    set worst_pin [get_full_name $pin]
  }
}
set result [format "%d endpoints, worst setup slack %.1f ps at SS at %s" [llength $pins] $worst $worst_pin]
if {$worst < $::env(STAGE_MIN_PS)} {
  fail "$result, under $::env(STAGE_MIN_PS) ps"
}
puts "PASS $label: $result"
