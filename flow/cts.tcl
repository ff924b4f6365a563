# Clock tree

source $::env(FLOW_DIR)/open.tcl

open_stage $level_dir/3_place.odb
set_dont_use [lsearch -all -inline -not -regexp $dont_use_cells {^(SDF|ICG)}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Macro clock pins off the tree
# The tree builder would put the SRAMs and the tiles on a macro tree of
# their own and balance the registers against it. The SRAMs are hung on
# the register tree afterwards, and the tiles get a trunk of their own.
set srams {}
set tiles {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $sram_masters} {
    set pin [$inst findITerm clk]
    lappend srams $inst [[$pin getNet] getName]
    $pin disconnect
  } elseif {[$master isBlock]} {
    set pin [$inst findITerm clk]
    lappend tiles $inst
    $pin disconnect
  }
}

if {[llength $tiles]} {
  source $::env(FLOW_DIR)/cts_gates.tcl
}

# Spine tree from the die centre
# Rooted at the clk pin in the southwest corner, the spine's register tree
# averaged 531 ps at SS (run 11), and the tiles, delayed to match, reached
# 630 ps. The tree is built from the point where the tile trunk splits
# instead: the pin stands there while the tree builder runs, and the
# trunk then feeds the tree's root from the real pin.
if {[llength $tiles]} {
  set pin_xs {}
  set pin_ys {}
  foreach tile $tiles {
    lassign [pin_center [$tile findITerm clk]] x y
    lappend pin_xs $x
    lappend pin_ys $y
  }
  set pin_xs [lsort -integer -unique $pin_xs]
  set tree_root_x [expr {([lindex $pin_xs 0] + [lindex $pin_xs 1] + [lindex $pin_xs 2] + [lindex $pin_xs 3]) / 4}]
  set tree_root_y [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2}]
  set clock_bterm [$block findBTerm clk]
  set clock_bpin [lindex [$clock_bterm getBPins] 0]
  set box [lindex [$clock_bpin getBoxes] 0]
  set clock_pin_shape [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$clock_bpin getPlacementStatus]]
  set half_width [expr {([$box xMax] - [$box xMin]) / 2}]
  set half_height [expr {([$box yMax] - [$box yMin]) / 2}]
  set layer [$box getTechLayer]
  odb::dbBPin_destroy $clock_bpin
  set clock_bpin [odb::dbBPin_create $clock_bterm]
  odb::dbBox_create $clock_bpin $layer \
    [expr {$tree_root_x - $half_width}] [expr {$tree_root_y - $half_height}] \
    [expr {$tree_root_x + $half_width}] [expr {$tree_root_y + $half_height}]
  $clock_bpin setPlacementStatus PLACED
}

# Register tree
# The top's tree sets the level that the tiles are balanced to, and in
# LVT it took about 400 ps at SS below the trunk (run 17 at placement),
# so the top builds it in SLVT.
repair_clock_inverters
set tree_vt [expr {[llength $tiles] ? "SL" : "L"}]
set buffers [lmap size {4 8 12} {format BUFx%d_ASAP7_75t_%s $size $tree_vt}]
# At the top only the root nets get a tree, since each clock gate drives
# its group of registers straight (flow/cts_gates.tcl). Its leaves also
# carry the gates' clock pins, and at 20 sinks and 40 um one reached 101
# ps of slew at TT on placement estimates.
set root_nets {}
set cluster_size 20
set cluster_diameter 40
set gate_clusters {}
if {[llength $tiles]} {
  set cluster_size 16
  set cluster_diameter 30
  set root_nets [list -clk_nets [lmap port {clk hclk} {[[$block findBTerm $port] getNet] getName}]]

  # The cloned gates count as macro sinks, which the builder groups by
  # four over up to 176 um by default. On the derived outline that gave
  # 106 groups, and the H-tree stopped a level earlier than run 27's
  # with 117: each level-3 buffer fed up to 13 leaf buffers over 88 to
  # 263 um of wire, with 260 ps of slew at SS at their inputs (run 28).
  # The gates are grouped within 20 um, and the H-tree keeps at least
  # four levels whatever the count.
  set gate_clusters [list -macro_clustering_size 4 -macro_clustering_max_diameter 20 -num_static_layers 4]
}
clock_tree_synthesis {*}$root_nets {*}$gate_clusters \
  -root_buf BUFx12_ASAP7_75t_$tree_vt \
  -buf_list $buffers \
  -sink_clustering_enable \
  -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter \
  -balance_levels \
  -apply_ndr none \
  -repair_clock_nets

if {[llength $tiles]} {
  odb::dbBPin_destroy $clock_bpin
  set clock_bpin [odb::dbBPin_create $clock_bterm]
  lassign $clock_pin_shape layer x_min y_min x_max y_max status
  odb::dbBox_create $clock_bpin $layer $x_min $y_min $x_max $y_max
  $clock_bpin setPlacementStatus $status
}

# SRAMs on the register tree
# Each SRAM gets a copy of the nearest leaf buffer of its own ungated
# tree, fed from that buffer's input, so it is clocked with the registers
# around it.
proc tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach sink [$net getITerms] {
    if {[regexp {^(DFF|SDF)} [[[$sink getInst] getMaster] getName]]} {
      dict lappend leaves [tree_root [[$inst findITerm A] getNet]] $inst
      break
    }
  }
}

set count 0
foreach {inst root} $srams {
  set pin [$inst findITerm clk]
  lassign [pin_center $pin] x y
  set best {}
  set best_distance {}
  foreach leaf [dict get $leaves $root] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "no leaf buffer of $root found for [$inst getName]"
  }
  set name clkbuf_sram_$count
  set buffer [odb::dbInst_create $block [$best getMaster] $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {$x - 2 * $dbu}] $y
  $buffer setPlacementStatus PLACED
  puts [format "SRAM %s clocked by %s beside %s (%.1f um away)" [$inst getName] $name \
    [$best getName] [expr {double($best_distance) / $dbu}]]
  incr count
}

if {[llength $tiles]} {
  source $::env(FLOW_DIR)/cts_trunk.tcl
}
# Scan chains in leaf order, now that the leaves exist
source $::env(FLOW_DIR)/scan_restitch.tcl
global_connect

detailed_placement
check_placement -verbose

# Tree figures at the slow corner
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set reports $level_dir/reports
report_clock_skew -scenes ss > $reports/cts_skew.txt
report_clock_latency -scenes ss > $reports/cts_latency.txt

save_stage 4_1_cts
