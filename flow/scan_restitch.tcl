# Scan chains in leaf order, once the tree is built
#
# The chains are stitched by location before the tree exists, so most
# links join flops of different leaves, and each such link needs hold
# buffers at FF. Each of this level's own chains keeps its flops and its
# ports, and visits its leaves one after the other, in the order in which
# it first met them. The tiles' chains, wired in the RTL, are left alone.

set block [ord::get_db_block]

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# The next flop of a chain on a net, through buffers, and the buffers passed
proc next_scan_flop {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      return [list [$iterm getInst] {}]
    }
  }
  if {$depth > 0} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        lassign [next_scan_flop [[$inst findITerm Y] getNet] [expr {$depth - 1}]] flop passed
        if {$flop ne ""} {
          return [list $flop [concat [list $inst] $passed]]
        }
      }
    }
  }
  return {"" {}}
}

# The sink through which a flop's output reaches a port, traced back from
# the port through buffers, and the flop's output net; the port itself
# stands for the sink where no buffer lies between. The sink climbs
# through a buffer only while the buffer's output serves the path alone: a
# buffer that also drives logic stays on the old flop (moving it took the
# logic with it, and 18 registers' next states changed in a trial on the
# top).
proc port_exit {bterm} {
  set net [$bterm getNet]
  set exit $bterm
  set shared 0
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [list $exit $net]
    }
    if {!$shared} {
      set sinks [llength [$net getBTerms]]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr sinks
        }
      }
      if {$sinks > 1} {
        set shared 1
      } else {
        set exit [$inst findITerm A]
      }
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

set restitched 0
set new_orders {}
set before_links 0
set after_links 0
set link_buffers {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set out [$block findBTerm "scan_out\[$index\]"]
  if {$out eq "NULL"} {
    continue
  }
  # The chain from its input, the port's own buffers included
  lassign [next_scan_flop [$bterm getNet] 16] flop passed
  if {$flop eq ""} {
    continue
  }
  set start [[$flop findITerm SI] getNet]
  set members {}
  set seen {}
  while {$flop ne "" && ![dict exists $seen $flop]} {
    dict set seen $flop 1
    lappend members $flop
    set net [[$flop findITerm QN] getNet]
    lassign [next_scan_flop $net 16] flop passed
    if {$flop ne ""} {
      lappend link_buffers {*}$passed
    }
  }
  lassign [port_exit $out] exit last_net
  if {[llength $members] < 2 || $exit eq "" || $last_net ne $net} {
    error "scan chain $index: [llength $members] flops, no path from its last flop to [$out getName]"
  }

  set order {}
  set leaves {}
  set previous ""
  foreach flop $members {
    set leaf [[$flop findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} {
      incr before_links
    }
    set previous $leaf
    if {![dict exists $leaves $leaf]} {
      lappend order $leaf
    }
    dict lappend leaves $leaf $flop
  }
  set ordered {}
  foreach leaf $order {
    lappend ordered {*}[dict get $leaves $leaf]
  }
  incr after_links [expr {[llength $order] - 1}]
  dict set new_orders $index [lmap flop $ordered {$flop getName}]

  # Stitched again: each scan input on the previous flop's output
  foreach flop [lrange $members 1 end] {
    [$flop findITerm SI] disconnect
  }
  set first [lindex $members 0]
  [$first findITerm SI] disconnect
  set net $start
  foreach flop $ordered {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }
  # The path to scan_out moves to the new last flop
  if {$net ne $last_net} {
    if {$exit eq $out} {
      $out disconnect
      $out connect $net
    } else {
      $exit disconnect
      $exit connect $net
    }
  }
  # Traced again from its input, the chain holds the same flops and ends
  # at its own port
  lassign [next_scan_flop [$bterm getNet] 16] flop passed
  set count 0
  while {$flop ne "" && $count <= [llength $members]} {
    incr count
    set net [[$flop findITerm QN] getNet]
    lassign [next_scan_flop $net 16] flop passed
  }
  lassign [port_exit $out] exit end_net
  if {$count != [llength $members] || $end_net ne $net} {
    error "scan chain $index: $count of [llength $members] flops traced after stitching"
  }
  incr restitched
}

# Buffers of the old links that now drive nothing. A link through two
# buffers frees the first only once the second is gone, and a buffer left
# driving nothing stopped the detailed router (DRT-0222, run 28), so the
# search repeats until it finds none.
set removed 0
set names [lsort -unique [lmap inst $link_buffers {$inst getName}]]
set found 1
while {$found} {
  set found 0
  set kept {}
  foreach name $names {
    set inst [$block findInst $name]
    set net [[$inst findITerm Y] getNet]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set found 1
    } else {
      lappend kept $name
    }
  }
  set names $kept
}
puts "Scan by leaf: $restitched chains, links between leaves $before_links before, $after_links after, $removed link buffers removed"

# The chain report follows the new order, so that the hand-off and the
# scan check read the chains as built. Every chain restitched here must
# stand in the report, with its flops.
set path $level_dir/reports/scan_chains.txt
set file [open $path]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
set chains {}
set headers {}
set index ""
foreach line $lines {
  if {[regexp {^chain (\d+) clock (\S+) length (\d+)$} $line -> index clock length]} {
    dict set headers $index $line
    dict set chains $index {}
  } elseif {$index ne "" && [regexp {^  (\S+)$} $line -> name]} {
    dict lappend chains $index $name
  } else {
    error "scan chain report: unparsed line '$line'"
  }
}
dict for {index order} $new_orders {
  if {![dict exists $chains $index]} {
    error "scan chain report: chain $index is not in $path"
  }
  if {[lsort [dict get $chains $index]] ne [lsort $order]} {
    error "scan chain report: chain $index holds other flops than the report lists"
  }
  dict set chains $index $order
}
set file [open $path.tmp w]
dict for {index header} $headers {
  puts $file $header
  foreach name [dict get $chains $index] {
    puts $file "  $name"
  }
}
close $file
file rename -force $path.tmp $path
puts "Scan chain report: [dict size $new_orders] chains written in their new order"
