# Placement picture of a level at one pixel a micron: blocks and macros grey, registers red,
# other logic blue, hold and delay buffers yellow, clock tree cells green. The layout images of
# the flow draw no standard cell at this scale.
source flow/load.tcl
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {int(ceil([$die dx] / double($scale)))}]
set height [expr {int(ceil([$die dy] / double($scale)))}]

# COLOURS
set colours {
  background {0 0 0}
  block {110 110 110}
  register {230 60 50}
  logic {70 130 230}
  hold {240 210 40}
  clock {60 200 90}
}
proc kind {inst} {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    return block
  }
  if {[$master getType] ne "CORE" || [regexp {^(TAP|PHY_EDGE|FILLER)} $name]} {
    return ""
  }
  if {[regexp {^(clkbuf|clkload)} $name]} {
    return clock
  }
  if {[regexp {^(hold|delaybuf)} $name] || [regexp {^HB[0-9]} [$master getName]]} {
    return hold
  }
  if {[$master isSequential]} {
    return register
  }
  return logic
}

# RASTER
set pixels [lrepeat [expr {$width * $height}] background]
set counts [dict create]
foreach inst [$block getInsts] {
  set kind [kind $inst]
  if {$kind eq ""} continue
  dict incr counts $kind
  set box [$inst getBBox]
  set x0 [expr {int(([$box xMin] - [$die xMin]) / double($scale))}]
  set x1 [expr {max($x0, int(ceil(([$box xMax] - [$die xMin]) / double($scale))) - 1)}]
  set y0 [expr {int(([$box yMin] - [$die yMin]) / double($scale))}]
  set y1 [expr {max($y0, int(ceil(([$box yMax] - [$die yMin]) / double($scale))) - 1)}]
  for {set y $y0} {$y <= $y1} {incr y} {
    set row [expr {($height - 1 - $y) * $width}]
    for {set x $x0} {$x <= $x1} {incr x} {
      set index [expr {$row + $x}]
      # Registers and buffers stay visible over logic that shares their pixel.
      if {[lindex $pixels $index] in {register hold clock} && $kind eq "logic"} continue
      lset pixels $index $kind
    }
  }
}

# IMAGE
set file $::env(PICTURE_PNG)
set handle [open $file.ppm wb]
puts -nonewline $handle "P6\n$width $height\n255\n"
foreach kind [dict keys $colours] {
  set byte($kind) [binary format c3 [dict get $colours $kind]]
}
puts -nonewline $handle [join [lmap kind $pixels {set byte($kind)}] ""]
close $handle
exec convert $file.ppm $file
file delete $file.ppm
puts "picture: $width x $height um, [join [lmap {kind count} $counts {expr {"$count $kind"}}] {, }]"
