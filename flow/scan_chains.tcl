# Scan chains in the placed database. A chain runs from scan_in[k] through the SI pins of its
# scan flops, each QN feeding the next SI, to scan_out[k]. SDFH has QN only, so every element
# inverts the shifted data.

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# The output port leaves its tie cell and is driven by the chain's last QN instead.
proc drive_port {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
      set driver [[lindex [$old getITerms] 0] getInst]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

proc link_chain {chain flops} {
  set net [port_net "scan_in\[$chain\]"]
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [output_net $flop QN]
  }
  drive_port "scan_out\[$chain\]" $net
}

# The clock port that reaches a register's clock pin through buffers and clock gates.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CLKBUF)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Flops are ordered in a serpentine over bands of rows and cut into equal chains, one set of
# chains for each clock, since no chain mixes domains.
proc stitch_scan_chains {chains {band 5.4}} {
  set domains {}
  foreach flop [scan_flops] {
    dict lappend domains [clock_root $flop] $flop
  }
  foreach domain [dict keys $domains] {
    if {![dict exists $chains $domain]} {
      error "[llength [dict get $domains $domain]] scan flops on clock '$domain' have no chain"
    }
  }
  dict for {domain ports} $chains {
    set keyed {}
    foreach flop [dict get $domains $domain] {
      lassign [$flop getLocation] x y
      set row [expr {int($y / ($band * 1000))}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $along $flop]
    }
    set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
    set total [llength $ordered]
    set count [llength $ports]
    for {set index 0} {$index < $count} {incr index} {
      set first [expr {$index * $total / $count}]
      set last [expr {($index + 1) * $total / $count - 1}]
      link_chain [lindex $ports $index] [lrange $ordered $first $last]
    }
  }
}

# A chain that leaves a hardened block reaches its output port through a lock-up latch, which
# is open while the clock is low and so holds the block's last bit for half a cycle. The latch
# starts at the block's pin and is legalized with the other cells.
proc add_lockup_latch {inst pin port clock} {
  set block [ord::get_db_block]
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    [$inst findITerm $pin] connect $net
  }
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_L] "lockup_[string map {\[ _ \] {}} $port]"]
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect [[$block findBTerm $clock] getNet]
  set box [[$inst findITerm $pin] getBBox]
  $latch setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $latch setPlacementStatus PLACED
  drive_port $port [output_net $latch Q]
}

# Scan inputs and output ports that a net reaches, through any repair buffers on it.
proc scan_sinks {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
        lappend found $inst
      } elseif {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

# The flops of a chain in shift order, traced from its scan input.
proc trace_scan_chain {chain} {
  set net [port_net "scan_in\[$chain\]"]
  set flops {}
  while {1} {
    set sinks [scan_sinks $net]
    if {"scan_out\[$chain\]" in $sinks} {
      return $flops
    }
    set next [lsearch -all -inline -not -glob $sinks scan_out*]
    if {[llength $next] != 1 || [llength $flops] > 1000000} {
      error "chain $chain breaks after [llength $flops] flops"
    }
    lappend flops [lindex $next 0]
    set net [[[lindex $next 0] findITerm QN] getNet]
  }
}

# Adds one flop to a chain, in front of the chain element nearest to it, so that a flop added
# later joins the chain without restitching.
proc scan_chain_add {chain inst} {
  lassign [$inst getLocation] x y
  set nearest ""
  set best ""
  foreach flop [trace_scan_chain $chain] {
    lassign [$flop getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $flop
    }
  }
  set si [$nearest findITerm SI]
  set net [$si getNet]
  $si disconnect
  [$inst findITerm SI] connect $net
  $si connect [output_net $inst QN]
}

proc write_scan_chains {file chains} {
  set handle [open $file w]
  foreach chain [concat {*}[dict values $chains]] {
    set flops [trace_scan_chain $chain]
    puts $handle "chain $chain length [llength $flops] in scan_in\[$chain\] out scan_out\[$chain\]"
    foreach flop $flops {
      puts $handle "  [$flop getName]"
    }
  }
  close $handle
}
