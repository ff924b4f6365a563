# Clock gates cloned at their registers (top level)
#
# Each of the spine's clock gates was placed by the placer near its enable
# logic and drove its registers through a tree of its own, up to 247 x 89
# um across and over SRAM columns (R26). Those trees arrived up to 150 ps
# apart, their level-one nets reached 291 ps of clock slew at TT, and a
# gate at the head of a large tree was clocked 226 ps before the
# registers' mean arrival, which took that time from its enable's budget
# (chn_valid into u_chn_feeder.g_entry[0], run 19). Before the tree is
# built, every gate whose registers lie more than a cluster apart is
# cloned: its registers are cut into groups of at most 20, at most 24 um
# across, by halving the larger side at the median, and each group gets a
# copy of the gate at its centre, on the same clock, enable and test
# enable. Every gated register then lies one gate from a leaf of the
# ungated tree, which the tree builder balances with the rest. A clone
# computes the same gated clock as the gate it copies, so each register
# keeps its clock, enable and edge.
#
# The gated nets then get no tree of their own (clock_tree_synthesis
# -clk_nets names the root nets only): on a tree of their own, each group
# of 16 waited behind two levels of buffers, and its gate was clocked 190
# ps before its registers (346 ps at SS on placement estimates). Every
# gate of this level is an SLVT ICGx5 at its group's centre, which drives
# the group straight: an ICGx3 left 74 ps of slew at TT on placement
# estimates, against 60 allowed.

set clone_max_sinks 20
set clone_max_span [expr {24 * $dbu}]

proc clone_groups {members} {
  global clone_max_sinks clone_max_span
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $members] <= $clone_max_sinks && $width <= $clone_max_span && $height <= $clone_max_span} {
    return [list $members]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clone_groups [lrange $sorted 0 [expr {$half - 1}]]] [clone_groups [lrange $sorted $half end]]]
}

set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
set gate_count 0
set clone_count 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set members {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {![regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
      set members {}
      puts "Gate [$gate getName] drives [[$iterm getInst] getName] and is not cloned"
      break
    }
    lassign [pin_center $iterm] x y
    lappend members [list $iterm $x $y]
  }
  if {[llength $members] < 2} {
    continue
  }
  set groups [clone_groups $members]
  if {[llength $groups] < 2} {
    set group [lindex $groups 0]
    $gate setLocation \
      [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / [llength $group]}] \
      [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 2}]] / [llength $group]}]
    continue
  }

  # The gate itself serves the group nearest to it, and moves to its centre
  lassign [$gate getLocation] gate_x gate_y
  set centres {}
  set nearest 0
  set nearest_distance {}
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 2}]] / [llength $group]}]
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$nearest_distance eq {} || $distance < $nearest_distance} {
      set nearest [llength $centres]
      set nearest_distance $distance
    }
    lappend centres [list $x $y]
  }
  set master $gate_master
  set clock_net [[$gate findITerm CLK] getNet]
  set enable_net [[$gate findITerm ENA] getNet]
  set test_net [[$gate findITerm SE] getNet]
  set index -1
  foreach group $groups centre $centres {
    incr index
    lassign $centre x y
    if {$index == $nearest} {
      $gate setLocation $x $y
      continue
    }
    set name [$gate getName]_clone_$index
    set clone [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_gclk]
    $net setSigType CLOCK
    [$clone findITerm CLK] connect $clock_net
    [$clone findITerm ENA] connect $enable_net
    [$clone findITerm SE] connect $test_net
    [$clone findITerm GCLK] connect $net
    foreach member $group {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr clone_count
  }
  incr gate_count
}
set resized 0
foreach gate [$block getInsts] {
  if {[string match ICG* [[$gate getMaster] getName]] && [$gate getMaster] ne $gate_master} {
    $gate swapMaster $gate_master
    incr resized
  }
}
puts "Clock gates: $gate_count cloned into $clone_count copies, $resized resized to [$gate_master getName]"
detailed_placement
