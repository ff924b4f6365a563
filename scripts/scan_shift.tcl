# Scan chains traced through a placed level, and its netlist, for scripts/scan_shift.sh

set level $::env(SCAN_LEVEL)
set out $::env(SCAN_OUT)
set max_chain 500

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  puts "TRACE ERROR: $::env(SCAN_DB) holds [$block getName], not $level"
  exit 1
}

# The flow's chain report: length and flops of each chain
proc read_report {path} {
  set chains {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {^chain (\d+) clock (\S+) length (\d+)} $line -> index clock length]} {
      dict set chains $index length $length
      dict set chains $index flops {}
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
      dict with chains $index {
        lappend flops $name
      }
    }
  }
  close $file
  return $chains
}

set report [read_report $::env(SCAN_REPORT)]
set tile_report {}
if {$level ne "det_tile"} {
  set tile_report [read_report $::env(SCAN_TILE_REPORT)]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Scan inputs that a net reaches through buffers and inverters: flop SI pins,
# block scan inputs and scan output ports, each with its inversion
proc scan_targets {start} {
  set found {}
  set queue [list [list $start 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* [$master getName]] && $pin eq "SI"} {
        lappend found [list flop $inst $inverted]
      } elseif {[$master isBlock] && [string match scan_in* $pin]} {
        lappend found [list block $iterm $inverted]
      } elseif {[regexp {^(BUF|HB|INV)} [$master getName]]} {
        set flip [string match INV* [$master getName]]
        lappend queue [list [output_net $inst] [expr {$inverted ^ $flip}]]
      }
    }
  }
  return $found
}

# Port that drives a net through buffers, inverters and clock gates
proc source_port {net} {
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set net [input_net $driver]
    } else {
      return ""
    }
  }
  return ""
}

# Chains of the tile, for the top's chains that cross it
set tile_chains {}
if {$level ne "det_tile"} {
  set file [open $out/det_tile.chains]
  foreach line [split [read $file] \n] {
    if {[regexp {^chain (\d+) length (\d+) inverted (\d) clocks \{([^\}]*)\}} $line -> index length inverted clocks]} {
      dict set tile_chains $index [dict create length $length inverted $inverted clocks $clocks]
    }
  }
  close $file
}
set tile_width [dict size $tile_chains]

# Bad input: the SI pins of a flop a third of the way along the first chain
# and a flop two thirds along the last are swapped
if {$::env(SCAN_BAD)} {
  set own [lsort -integer [dict keys $report]]
  set first [dict get $report [lindex $own 0] flops]
  set second [dict get $report [lindex $own end] flops]
  set one [$block findInst [lindex $first [expr {[llength $first] / 3}]]]
  set other [$block findInst [lindex $second [expr {2 * [llength $second] / 3}]]]
  set one_net [[$one findITerm SI] getNet]
  set other_net [[$other findITerm SI] getNet]
  [$one findITerm SI] disconnect
  [$other findITerm SI] disconnect
  [$one findITerm SI] connect $other_net
  [$other findITerm SI] connect $one_net
  puts "Bad input: SI of [$one getName] and [$other getName] swapped"
}

# Walk every chain from its scan input
set problems {}
set on_chain {}
set traced {}
set inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend inputs $index
  }
}
set inputs [lsort -integer $inputs]
if {$inputs eq ""} {
  lappend problems "no scan_in port"
}

foreach index $inputs {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set inverted 0
  set clocks {}
  set flops {}
  set through {}
  set end ""
  for {set step 0} {$step < 4 * $max_chain} {incr step} {
    set targets [scan_targets $net]
    if {[llength $targets] != 1} {
      lappend problems "chain $index reaches [llength $targets] scan inputs after $length flops"
      break
    }
    lassign [lindex $targets 0] kind target flip
    set inverted [expr {$inverted ^ $flip}]
    if {$kind eq "port"} {
      set end $target
      break
    }
    if {$kind eq "block"} {
      set inst [$target getInst]
      regexp {\[(\d+)\]} [[$target getMTerm] getName] -> tile_index
      if {![dict exists $tile_chains $tile_index]} {
        lappend problems "chain $index enters [$inst getName] at a scan input that the tile does not have"
        break
      }
      set tile_chain [dict get $tile_chains $tile_index]
      incr length [dict get $tile_chain length]
      set inverted [expr {$inverted ^ [dict get $tile_chain inverted]}]
      foreach port [dict get $tile_chain clocks] {
        lappend clocks [source_port [[$inst findITerm $port] getNet]]
      }
      lappend through [$inst getName]/$tile_index
      set net [[$inst findITerm "scan_out\[$tile_index\]"] getNet]
      continue
    }
    incr length
    set name [$target getName]
    lappend flops $name
    dict incr on_chain $name
    lappend clocks [source_port [[$target findITerm CLK] getNet]]
    if {[source_port [[$target findITerm SE] getNet]] ne "scan_en"} {
      lappend problems "chain $index: SE of $name is not driven from scan_en"
    }
    set net [[$target findITerm QN] getNet]
    set inverted [expr {$inverted ^ 1}]
  }

  set clocks [lsort -unique $clocks]
  if {$end ne "" && $end ne "scan_out\[$index\]"} {
    lappend problems "chain $index ends at $end"
  }
  if {$end eq "" && $step >= 4 * $max_chain} {
    lappend problems "chain $index does not end within [expr {4 * $max_chain}] steps"
  }
  if {$length > $max_chain} {
    lappend problems "chain $index has $length flops, more than $max_chain"
  }
  if {[llength $clocks] != 1 || [lindex $clocks 0] eq ""} {
    lappend problems "chain $index is clocked from {$clocks}"
  }

  # The tile chains run straight to the top's ports, in order
  if {$through ne ""} {
    set expected "u_tile_[expr {$index / $tile_width}]/[expr {$index % $tile_width}]"
    if {$through ne [list $expected] || $flops ne ""} {
      lappend problems "chain $index runs through {$through} and $length flops, where it should cross $expected alone"
    }
    set planned [dict get $tile_report [expr {$index % $tile_width}] length]
    if {$length != $planned} {
      lappend problems "chain $index has $length flops, the tile's chain report $planned"
    }
  } elseif {![dict exists $report $index]} {
    lappend problems "chain $index is not in the flow's chain report"
    set planned 0
  } else {
    set planned [dict get $report $index length]
    if {$flops ne [dict get $report $index flops]} {
      lappend problems "chain $index differs from the flow's chain report"
    }
  }

  lappend traced [list $index $length $inverted $clocks $planned [expr {$end eq "scan_out\[$index\]"}] $through]
}

# Every scan flop on exactly one chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
    set name [$inst getName]
    if {![dict exists $on_chain $name]} {
      lappend problems "$name is on no chain"
    } elseif {[dict get $on_chain $name] > 1} {
      lappend problems "$name is on [dict get $on_chain $name] chains"
    }
  }
}

# Chain table, the bench's expectations and the netlist
set table [open $out/$level.chains w]
set expected [open $out/$level.expected.hex w]
set longest 0
foreach chain $traced {
  lassign $chain index length inverted clocks planned complete through
  puts $table "chain $index length $length inverted $inverted clocks {$clocks}"
  # length in bits 15:0, polarity in bits 17:16 (2 where the trace broke)
  set polarity [expr {$complete ? $inverted : 2}]
  puts $expected [format %05x [expr {($polarity << 16) | $planned}]]
  set longest [expr {max($longest, $length)}]
}
close $table
close $expected
write_verilog $out/$level.v

foreach problem [lrange $problems 0 9] {
  puts "  $problem"
}
set by_clock {}
set crossing 0
foreach chain $traced {
  dict incr by_clock [join [lindex $chain 3] +]
  incr crossing [expr {[llength [lindex $chain 6]] > 0}]
}
set clock_counts [join [lmap {clock count} $by_clock {string cat "$count on $clock"}] ", "]
set summary "[llength $traced] chains ($clock_counts), longest $longest flops, [dict size $on_chain] of $scan_flops scan flops of this level on a chain"
if {$crossing} {
  set summary "$summary, $crossing chains through the tiles"
}
if {[llength $problems]} {
  puts "TRACE FAIL: $summary, [llength $problems] problems"
  exit 1
}
puts "TRACE PASS: $summary"
