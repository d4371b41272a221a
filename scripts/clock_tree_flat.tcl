proc fail {message} {
  puts "FAIL clock flat: $message"
  exit 1
}

set file [lindex $argv 0]
if {$file eq "" || ![file exists $file]} {
  fail "no clock sink report '$file'"
}

# SINKS
# Insertion counts from the clock port, so the driving cell that the SDC puts on the port stands
# for the last buffer of the clock tree outside.
set handle [open $file]
set ports {}
set sinks {}
set number 0
while {[gets $handle line] >= 0} {
  incr number
  if {[string match #* $line] || [string trim $line] eq ""} continue
  set fields [split [regsub -all {\s+} [string trim $line] " "]]
  switch -- [lindex $fields 0] {
    port {
      lassign $fields kind clock - late
      if {![string is double -strict $late] || abs($late) > 1e6} {
        fail "line $number: no arrival at the port of $clock"
      }
      dict set ports $clock $late
    }
    sink {
      lassign $fields kind pin clock late early
      if {![string is double -strict $late] || ![string is double -strict $early]} {
        fail "line $number not understood: $line"
      }
      dict lappend sinks $clock [list $pin $late]
    }
    unclocked {
      fail "line $number: clock pin [lindex $fields 1] has no propagated clock"
    }
    default {
      fail "line $number not understood: $line"
    }
  }
}
close $handle

# COVERAGE
# Every slice must show its flops and both register files, and the top its own flops.
if {![dict exists $sinks clk_core]} {
  fail "no clk_core sinks in $file"
}
set groups {}
foreach sink [dict get $sinks clk_core] {
  set pin [lindex $sink 0]
  if {[regexp {g_slice\\?\[(\d)\\?\]\.u_slice/(.*)$} $pin -> slice inner]} {
    set kind [expr {[regexp {/[rw]clk$} $inner] ? "macro" : "flop"}]
    dict incr groups "slice $slice $kind"
  } else {
    dict incr groups "top flop"
  }
}
for {set slice 0} {$slice < 8} {incr slice} {
  if {![dict exists $groups "slice $slice flop"]} {
    fail "no clock sinks of slice $slice"
  }
  if {![dict exists $groups "slice $slice macro"] || [dict get $groups "slice $slice macro"] != 4} {
    fail "slice $slice does not show four register-file clock pins"
  }
}
if {![dict exists $groups "top flop"]} {
  fail "no clock sinks of the top's own flops"
}

# INSERTION AND SKEW
set max_insertion_ps 595.0
set max_skew_ps 100.0
set failed 0
dict for {clock members} $sinks {
  if {![dict exists $ports $clock]} {
    fail "no port arrival for $clock"
  }
  set port [dict get $ports $clock]
  set latest [lindex [lsort -real -index 1 $members] end]
  set earliest [lindex [lsort -real -index 1 $members] 0]
  set insertion [expr {[lindex $latest 1] - $port}]
  set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]
  set figures [format "%s: %d sinks, insertion %.1f to %.1f ps, skew %.1f ps; latest %s, earliest %s" \
    $clock [llength $members] [expr {[lindex $earliest 1] - $port}] $insertion $skew \
    [lindex $latest 0] [lindex $earliest 0]]
  if {$insertion > $max_insertion_ps || $skew > $max_skew_ps} {
    puts "FAIL clock flat $figures (limits $max_insertion_ps ps and $max_skew_ps ps)"
    set failed 1
  } else {
    puts "PASS clock flat $figures"
  }
}
set counts {}
dict for {group count} $groups {
  lappend counts "$group $count"
}
puts "clk_core sinks by group: [join [lsort -dictionary $counts] {, }]"
exit $failed
