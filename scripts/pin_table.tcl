proc fail {message} {
  puts "FAIL pin table: $message"
  exit 1
}

# CHECK AGAINST THE DEF
# With PIN_TABLE_CHECK naming a written table, every signal pin of the routed DEF must stand in it
# with its edge, layer and centre. The DEF is read as text, so the check shares no query with the
# table's own database reading above.
if {[info exists ::env(PIN_TABLE_CHECK)] && $::env(PIN_TABLE_CHECK) ne ""} {
  set table_file $::env(PIN_TABLE_CHECK)
  if {![info exists ::env(PIN_TABLE_DEF)] || $::env(PIN_TABLE_DEF) eq ""} {
    fail "PIN_TABLE_DEF is not set"
  }
  set def_file $::env(PIN_TABLE_DEF)
  foreach file [list $table_file $def_file] {
    if {![file exists $file]} {
      fail "no file $file"
    }
  }

  # Pins of the DEF
  set def_pins {}
  set units ""
  set die ""
  set name ""
  set in_pins 0
  set channel [open $def_file]
  while {[gets $channel line] >= 0} {
    if {!$in_pins} {
      regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> units
      regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $line -> die_x0 die_y0 die_x1 die_y1
      if {[regexp {^PINS \d+ ;} $line]} {
        set in_pins 1
      }
      continue
    }
    if {[string match "END PINS*" $line]} break
    if {[regexp {^\s*- (\S+) .*\+ USE (\w+)} $line -> name use]} {
      set layers {}
      set signal [expr {$use ni {POWER GROUND}}]
    } elseif {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
      lappend layers [list $layer $x0 $y0 $x1 $y1]
    } elseif {[regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> status x y orientation] && $signal} {
      if {[llength $layers] != 1} {
        fail "$name has [llength $layers] pin shapes in $def_file, the check reads one"
      }
      if {$orientation ne "N"} {
        fail "$name is placed $orientation in $def_file, the check reads N only"
      }
      lassign [lindex $layers 0] layer x0 y0 x1 y1
      set box [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
      lassign $box left bottom right top
      if {$top == $die_y1} {
        set edge north
        set centre [expr {($left + $right) / 2.0}]
      } elseif {$bottom == $die_y0} {
        set edge south
        set centre [expr {($left + $right) / 2.0}]
      } elseif {$left == $die_x0} {
        set edge west
        set centre [expr {($bottom + $top) / 2.0}]
      } elseif {$right == $die_x1} {
        set edge east
        set centre [expr {($bottom + $top) / 2.0}]
      } else {
        fail "$name touches no die edge in $def_file"
      }
      dict set def_pins $name [list $edge $layer [format %.3f [expr {$centre / $units}]]]
    }
  }
  close $channel
  if {$units eq "" || ![info exists die_x1] || !$in_pins} {
    fail "$def_file has no units, die area or PINS section"
  }

  # Rows of the table
  set table_pins {}
  set groups {}
  set group_rows {}
  set title ""
  set order 0
  set channel [open $table_file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\.\. csv-table:: (.*)$} $line -> title]} continue
    if {![regexp {^   (\S.*)$} $line -> row] || [string match ":*" $row]} continue
    set fields [split [string map {", " ,} $row] ,]
    switch -glob -- $title {
      "Stream pin groups" {
        lappend group_rows $fields
        continue
      }
      "North-edge pins*" {
        lassign $fields row_order slice port bit layer position
        incr order
        if {$row_order != $order} {
          fail "north-edge row $row_order stands where row $order belongs"
        }
        set pin [expr {$bit eq "" ? $port : "$port\[$bit\]"}]
        set edge north
        if {$slice ne ""} {
          dict lappend groups $slice $position
        }
      }
      "West, south and east pins" {
        lassign $fields edge pin layer position
      }
      default {
        fail "$table_file has a row under an unknown table \"$title\": $row"
      }
    }
    if {[dict exists $table_pins $pin]} {
      fail "$pin stands twice in $table_file"
    }
    dict set table_pins $pin [list $edge $layer $position]
  }
  close $channel

  # Comparison
  if {[dict size $table_pins] != [dict size $def_pins]} {
    fail "$table_file lists [dict size $table_pins] pins, $def_file has [dict size $def_pins] signal pins"
  }
  dict for {pin expected} $def_pins {
    if {![dict exists $table_pins $pin]} {
      fail "$pin of $def_file is missing from $table_file"
    }
    if {[dict get $table_pins $pin] ne $expected} {
      fail "$pin reads {[dict get $table_pins $pin]} in $table_file and {$expected} (edge, layer, centre) in $def_file"
    }
  }
  set north_positions {}
  dict for {pin fields} $table_pins {
    if {[lindex $fields 0] eq "north"} {
      lappend north_positions [lindex $fields 2]
    }
  }
  if {$north_positions ne [lsort -real $north_positions]} {
    fail "the north-edge rows of $table_file are not in order from west to east"
  }
  if {[llength $group_rows] != [dict size $groups]} {
    fail "$table_file has [llength $group_rows] stream groups and stream pins of [dict size $groups] slices"
  }
  foreach group $group_rows {
    lassign $group slice count west east
    if {![dict exists $groups $slice]} {
      fail "stream group of slice $slice has no north-edge rows"
    }
    set positions [dict get $groups $slice]
    set measured [list [llength $positions] [tcl::mathfunc::min {*}$positions] [tcl::mathfunc::max {*}$positions]]
    if {$measured ne [list $count $west $east]} {
      fail "stream group of slice $slice reads {$count $west $east} and its rows give {$measured}"
    }
  }
  puts "PASS pin table: $table_file matches the [dict size $def_pins] signal pins of $def_file (edges, layers, centres)"
  exit 0
}

foreach name {PIN_TABLE_DB PIN_TABLE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set database $::env(PIN_TABLE_DB)
if {![file exists $database]} {
  fail "no database $database"
}
read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set design [$block getName]

# PIN POSITIONS
# The edge of a pin is the die side that its shape touches, and its position is the centre of
# the shape along that side.
proc microns {value} {
  global units
  return [format %.3f [expr {double($value) / $units}]]
}

set pins {}
set unplaced {}
set inside {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced $name
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box yMax] == [$die yMax]} {
    set edge north
    set position [expr {([$box xMin] + [$box xMax]) / 2}]
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set position [expr {([$box xMin] + [$box xMax]) / 2}]
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
    set position [expr {([$box yMin] + [$box yMax]) / 2}]
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set position [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    lappend inside $name
    continue
  }
  lappend pins [list $edge $position $name $layer]
}
if {[llength $unplaced]} {
  fail "[llength $unplaced] ports have no placed pin, first [lindex $unplaced 0]"
}
if {[llength $inside]} {
  fail "[llength $inside] pins touch no die edge, first [lindex $inside 0]"
}

# STREAM PINS
# Lane k of smp_valid and tap_valid, bits 16k to 16k+15 of smp_data and 52k to 52k+51 of
# tap_data belong to slice k.
set lane_width {smp_valid 1 smp_data 16 tap_valid 1 tap_data 52}
set north_rows {}
set groups {}
set order 0
foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins north]] {
  lassign $pin edge position name layer
  set port $name
  set bit ""
  regexp {^(.*)\[([0-9]+)\]$} $name -> port bit
  set slice ""
  if {[dict exists $lane_width $port]} {
    set slice [expr {$bit / [dict get $lane_width $port]}]
    dict lappend groups $slice $position
  }
  incr order
  lappend north_rows [list $order $slice $port $bit $layer [microns $position]]
}

# The detector is wired by this order, so a slice whose pins are not one run in slice order
# stops the table.
set expected_pins [expr {1 + 16 + 1 + 52}]
if {[dict size $groups] != 8} {
  fail "$design has stream pins of [dict size $groups] slices on the north edge, not 8"
}
set previous ""
foreach row $north_rows {
  set slice [lindex $row 1]
  if {$slice eq ""} continue
  if {$previous ne "" && $slice < $previous} {
    fail "slice $slice pins follow slice $previous pins from west to east"
  }
  set previous $slice
}
set summary_rows {}
foreach slice [lsort -integer [dict keys $groups]] {
  set positions [dict get $groups $slice]
  if {[llength $positions] != $expected_pins} {
    fail "slice $slice has [llength $positions] stream pins on the north edge, not $expected_pins"
  }
  set west [tcl::mathfunc::min {*}$positions]
  set east [tcl::mathfunc::max {*}$positions]
  foreach pin [lsearch -all -inline -index 0 $pins north] {
    lassign $pin edge position name
    if {$position > $west && $position < $east && ![dict exists $lane_width [regsub {\[.*} $name ""]]} {
      fail "$name stands among the stream pins of slice $slice"
    }
  }
  lappend summary_rows [list $slice [llength $positions] [microns $west] [microns $east]]
}

# OTHER EDGES
set other_rows {}
foreach edge {west south east} {
  foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $pin edge position name layer
    lappend other_rows [list $edge $name $layer [microns $position]]
  }
}

# TABLE
proc csv_table {channel title header rows} {
  puts $channel ".. csv-table:: $title"
  puts $channel "   :header: [join $header {, }]"
  puts $channel ""
  foreach row $rows {
    puts $channel "   [join $row {, }]"
  }
  puts $channel ""
}

set width [microns [expr {[$die xMax] - [$die xMin]}]]
set height [microns [expr {[$die yMax] - [$die yMin]}]]
set title "$design pin order"
set output [open $::env(PIN_TABLE_OUT) w]
set source $database
if {[info exists ::env(PIN_TABLE_SOURCE)] && $::env(PIN_TABLE_SOURCE) ne ""} {
  set source $::env(PIN_TABLE_SOURCE)
}
puts $output ".. Generated by scripts/pin_table.tcl from $source. Do not edit. Regenerate with make pin-table."
puts $output ""
puts $output [string repeat = [string length $title]]
puts $output $title
puts $output [string repeat = [string length $title]]
puts $output ""
puts $output "The die of ``$design`` is $width x $height um. Positions are pin centres in um from the lower left"
puts $output "corner of the die, x along the north and south edges and y along the west and east edges. Power and"
puts $output "ground pins are left out."
puts $output ""
puts $output "North edge"
puts $output "=========="
puts $output ""
puts $output "Each slice's sample and taps pins form one group, and the groups stand in slice order from west to"
puts $output "east."
puts $output ""
csv_table $output "Stream pin groups" {slice pins {west x} {east x}} $summary_rows
csv_table $output "North-edge pins, west to east" {order slice port bit layer x} $north_rows
puts $output "Other edges"
puts $output "==========="
puts $output ""
csv_table $output "West, south and east pins" {edge name layer position} $other_rows
close $output
puts "pin table: [llength $north_rows] north-edge pins and [llength $other_rows] others written to $::env(PIN_TABLE_OUT)"
