# Scan stitching by location

set block [ord::get_db_block]
set max_chain 500

# Free scan ports
# A scan_in bit that drives nothing yet starts one of this level's own
# chains, and the scan_out bit of the same index ends it. The tiles' chains
# are wired to their ports in the RTL.
set free_ports {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    lappend free_ports $index
  }
}
set free_ports [lsort -integer $free_ports]

# Clock domain of each scan flop, traced back through gates and buffers to
# the clock port
proc clock_source {net} {
  while {$net ne "NULL"} {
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
    set net NULL
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL"} {
        set net [$iterm getNet]
        break
      }
    }
  }
  return ""
}

set domains {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    error "scan flop [$inst getName] has no clock port"
  }
  dict lappend domains $clock $inst
}

# Chains of each clock domain
# Each domain gets enough chains to stay within the limit, and the spare
# ports then shorten the longest chains.
set chains {}
set needed 0
dict for {clock flops} $domains {
  set count [expr {int(ceil([llength $flops] / double($max_chain)))}]
  dict set chains $clock $count
  incr needed $count
}
if {$needed > [llength $free_ports]} {
  error "$needed chains needed, [llength $free_ports] scan ports free"
}
for {set spare [expr {[llength $free_ports] - $needed}]} {$spare > 0} {incr spare -1} {
  set longest ""
  set length 0
  dict for {clock flops} $domains {
    set per_chain [expr {double([llength $flops]) / [dict get $chains $clock]}]
    if {$per_chain > $length} {
      set longest $clock
      set length $per_chain
    }
  }
  dict incr chains $longest
}

# Serpentine order: bands of rows, west to east in even bands and back in odd
proc serpentine_key {inst band} {
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  if {$row % 2} {
    set x [expr {100000000 - $x}]
  }
  return [expr {$row * 100000000 + $x}]
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

set core [$block getCoreArea]
set report [open $level_dir/reports/scan_chains.txt w]
set port_index 0
dict for {clock flops} $domains {
  set count [dict get $chains $clock]
  set band [expr {int(sqrt(double([$core dx]) * [$core dy] / [llength $flops]) * 2)}]
  set keyed [lmap inst $flops {list [serpentine_key $inst $band] $inst}]
  set ordered [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]

  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * [llength $ordered] / $count}]
    set last [expr {($chain + 1) * [llength $ordered] / $count - 1}]
    set members [lrange $ordered $first $last]
    set index [lindex $free_ports $port_index]
    incr port_index

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$index\]"]
      $scan_in connect $net
    }
    # SDFH has only QN, so every stage inverts
    foreach inst $members {
      connect_pin $inst SI $net
      set net [output_net $inst]
    }

    # The RTL ties the scan output; the tie cell goes once it drives nothing
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
      set iterms [$tie_net getITerms]
      if {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal]} {
        odb::dbInst_destroy [[lindex $iterms 0] getInst]
        odb::dbNet_destroy $tie_net
      }
    }

    puts $report "chain $index clock $clock length [llength $members]"
    foreach inst $members {
      puts $report "  [$inst getName]"
    }
    puts "Scan: chain $index on $clock, [llength $members] flops"
  }
}
close $report
