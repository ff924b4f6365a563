# Clock arrival spread of the tile's flops at one corner, a report for the
# run records (not a check): each flop's arrival is taken midway between its
# early and late paths, as scripts/clock_tree.tcl does over both levels.
#
#   CORNER=ss NETLIST=build/det_tile/6_final.v SPEF=build/det_tile/6_final.spef \
#   SDC=constraints/det_tile_func.sdc sta -no_init -no_splash -exit scripts/tile_clock_spread.tcl

source flow/platform.tcl

proc refuse {text} {
  puts "TILE CLOCK SPREAD ERROR: $text"
  exit 1
}

foreach name {CORNER NETLIST SPEF SDC} {
  if {![info exists ::env($name)]} {
    refuse "$name is not set"
  }
}
foreach lib [concat [cell_libs $::env(CORNER)] $sram_libs] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design det_tile
read_spef $::env(SPEF)
read_sdc $::env(SDC)
if {![llength [get_clocks -quiet clk]]} {
  refuse "the SDC defines no clock clk"
}
set_propagated_clock [all_clocks]
sta::find_timing_cmd 1

proc active_edge {vertex} {
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

set arrivals {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  set name [get_full_name $pin]
  set vertex [lindex [$pin vertices] 0]
  set edge [active_edge $vertex]
  if {$edge eq ""} {
    refuse "$name has no clock-to-output arc"
  }
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      dict set times $side [sta::time_sta_ui [[$paths next] arrival]]
    }
    $paths finish
  }
  if {[dict size $times] != 2} {
    refuse "no early or late clock arrival at $name"
  }
  lappend arrivals [list [expr {([dict get $times min] + [dict get $times max]) / 2.0}] $name]
}
if {![llength $arrivals]} {
  refuse "no flop is clocked by clk"
}

set arrivals [lsort -real -index 0 $arrivals]
set count [llength $arrivals]
puts "TILE CLOCK SPREAD $::env(CORNER): $count flops"
foreach share {0 0.05 0.5 0.9 0.95 1} {
  set index [expr {min($count - 1, int($share * $count))}]
  puts [format "  %4.0f%%  %6.1f ps  %s" [expr {100 * $share}] {*}[lindex $arrivals $index]]
}
puts [format "  spread %.1f ps" [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}]]
