# Last ECO on the routed level
#
# The ECO's second route moves the clock arrivals and lengthens some nets
# (R22), so the slew, setup and hold misses that it leaves are repaired
# here on the routed wires. Run 20 left 52 pins over the slew limit, 4
# setup and 73 hold endpoints at sign-off after that route. Only the nets
# that the repair touches get new global routes; every other net keeps
# its guides, and the detailed router routes all nets again inside them.
#
# This first step mends the clock, slew and setup and routes; hold is
# repaired in the second step (flow/eco_hold.tcl) on the extraction of
# this route, the last that changes the clock.

source $::env(FLOW_DIR)/open_clocked.tcl
source $::env(FLOW_DIR)/eco_route.tcl

open_clocked_stage $level_dir/5_4_swap.odb
set_dont_use [lsearch -all -inline -not -regexp $dont_use_cells {^(SDF|ICG)}]
set block [ord::get_db_block]

extract_stage 5_5_eco_last_before

report_stage 5_5_eco_last_before

set before [eco_cells_before]

# Margins for the last route. Routing again inside the same guides moved
# slack by up to 7 ps elsewhere, and the flow read setup 6.5 ps better
# than sign-off on run 20.
set setup_margin 10

global_route -start_incremental

# Far registers of a leaf
# A register that the legaliser left far from its leaf driver got up to
# 152 ps of clock slew at TT (run 20, limit 60), so each register over 65
# ps at SS gets a buffer of its own beside it.
set count 0
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    continue
  }
  set pin [get_pins [$inst getName]/CLK]
  if {[get_property $pin slew_max_rise] <= 65} {
    continue
  }
  set buffer eco_clock_slew_$count
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins [list [get_full_name $pin]] \
    -buffer_name $buffer -net_name ${buffer}_clk
  lassign [$inst getLocation] x y
  [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst] setLocation $x $y
  incr count
}
puts "Far registers: $count behind a buffer of their own"

# Port registers back to the mean
# Sign-off holds every register on a port path within 5% of the period
# (45.2 ps) of the mean clock arrival at every corner. The trunk balanced
# them on placement estimates, and after the routes the branch that serves
# most of them lay 44 to 53 ps late at SS, and three scan chain ends on
# the main tree 52 to 59 ps (run 21a). A delay buffer above a late branch
# comes out while every port register below it stays within the target,
# and a register on a copy of a clock gate moves to another copy of the
# same gate that lies nearer the mean.
set port_target 30
proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}
# Arrival at a pin, midway between early and late, by corner in ps
proc clock_at {pin} {
  set found {}
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  if {[dict exists $times clk]} {
    dict for {corner time} [dict get $times clk] {
      dict set found $corner [expr {$time * 1e12}]
    }
  }
  return $found
}
proc port_registers {} {
  set inputs {}
  foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] ni {clk hclk rst_n hresetn scan_en scan_mode}} {
      lappend inputs $port
    }
  }
  set cells {}
  foreach cell [get_fanout -from $inputs -endpoints_only -flat -only_cells -trace_arcs enabled] {
    dict set cells [get_full_name $cell] 1
  }
  foreach cell [get_fanin -to [all_outputs] -startpoints_only -flat -only_cells -trace_arcs enabled] {
    dict set cells [get_full_name $cell] 1
  }
  return $cells
}
# {register {corner offset}} of the port registers on clk
proc port_offsets {} {
  lassign [::clock_arrival::measure clk] name pins means
  set cells [port_registers]
  set offsets {}
  dict for {pin corners} $pins {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $cells $cell]} {
      continue
    }
    dict for {corner time} $corners {
      dict set offsets $cell $corner [expr {($time - [dict get $means $corner]) * 1e12}]
    }
  }
  return $offsets
}
proc worst_offset {offsets} {
  set worst 0
  dict for {cell corners} $offsets {
    dict for {corner offset} $corners {
      set worst [expr {max($worst, abs($offset))}]
    }
  }
  return $worst
}
# The clock cells above a clock input, nearest first
proc clock_drivers_from {iterm} {
  set drivers {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    lappend drivers $inst
    set input [clock_input $inst]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $drivers
}
# The clock buffers above a register, nearest first
proc clock_drivers {inst} {
  return [clock_drivers_from [$inst findITerm CLK]]
}

set offsets [port_offsets]
puts [format "Port registers: %d, worst %.1f ps from the mean" [dict size $offsets] [worst_offset $offsets]]

# Delay buffers above late branches
set removed 0
for {set round 0} {$round < 4} {incr round} {
  # Each delay buffer with a single load above a late port register,
  # with the offsets of every port register below it
  set below {}
  dict for {cell corners} $offsets {
    set inst [sta::sta_to_db_inst [get_cells $cell]]
    foreach driver [clock_drivers $inst] {
      if {[string match delaybuf_* [$driver getName]]} {
        dict lappend below [$driver getName] $corners
      }
    }
  }
  set done 0
  dict for {name list} $below {
    set inst [$block findInst $name]
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getITerms]] != 2 || [llength [$output getBTerms]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set at_in [clock_at [get_full_name [get_pins -of_objects [get_cells $name] -filter "direction == input"]]]
    set at_out [clock_at [get_full_name [get_pins -of_objects [get_cells $name] -filter "direction == output"]]]
    set late 0
    set fits 1
    foreach corners $list {
      dict for {corner offset} $corners {
        set shift [expr {[dict get $at_out $corner] - [dict get $at_in $corner]}]
        if {$offset > $port_target} {
          set late 1
        }
        if {$offset - $shift < -$port_target} {
          set fits 0
        }
      }
    }
    if {!$late || !$fits} {
      continue
    }
    # The buffer's load moves to its input net
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    puts "Port registers: delay buffer $name taken out above [llength $list] port registers"
    incr removed
    set done 1
    break
  }
  if {!$done} {
    break
  }
  set offsets [port_offsets]
}

# Late port registers behind clock buffers of their own
# The far-register step above gives a flop far from its leaf a buffer of
# its own, about 20 ps later; on the clean rebuild eight
# u_smp_feeder.beat_re flops got one and lay 46 to 50 ps after the mean
# at SS. Such buffers of a leaf then take their clock from a new buffer
# beside them, a sibling of the leaf on the leaf's own input, which skips
# the leaf's long wire.
set groups {}
dict for {cell corners} $offsets {
  set late 0
  dict for {corner offset} $corners {
    if {$offset > $port_target} {
      set late 1
    }
  }
  if {!$late} {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells $cell]]
  set own [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
  if {![string match eco_clock_slew_* [$own getName]]} {
    continue
  }
  set leaf [[[[$own findITerm A] getNet] getFirstOutput] getInst]
  if {[string match BUF* [[$leaf getMaster] getName]]} {
    dict lappend groups [$leaf getName] $own
  }
}
set count 0
dict for {leaf_name owns} $groups {
  set leaf [$block findInst $leaf_name]
  set sx 0
  set sy 0
  foreach own $owns {
    lassign [$own getLocation] x y
    incr sx $x
    incr sy $y
  }
  set name eco_port_leaf_$count
  set sibling [odb::dbInst_create $block [$leaf getMaster] $name]
  $sibling setLocation [expr {$sx / [llength $owns]}] [expr {$sy / [llength $owns]}]
  $sibling setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$sibling findITerm A] connect [[$leaf findITerm A] getNet]
  [$sibling findITerm Y] connect $net
  foreach own $owns {
    set iterm [$own findITerm A]
    $iterm disconnect
    $iterm connect $net
  }
  puts "Port registers: [llength $owns] flops' own clock buffers of $leaf_name on $name beside them"
  incr count
}
if {$count} {
  set offsets [port_offsets]
}

# Copies of a clock gate: the enable and test enable come from the same
# driver through buffers
proc root_driver {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
proc gate_key {inst} {
  return [list [root_driver [$inst findITerm ENA]] [root_driver [$inst findITerm SE]]]
}
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict lappend gates [gate_key $inst] $inst
  }
}
# Clock buffers with no gate above them that drive registers: a register
# on one of them can move to another of the same clock
proc ungated {inst} {
  foreach driver [concat [list $inst] [clock_drivers_from [clock_input $inst]]] {
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 0
    }
  }
  return 1
}
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$sinks && [ungated $inst]} {
    lappend leaves $inst
  }
}

# A register over the target moves, with the clock buffer of its own if
# it has one, to the nearest copy of its gate, or for an ungated register
# to the nearest ungated leaf, that brings it within 25 ps at SS and FF
set moved 0
dict for {cell corners} $offsets {
  set late 0
  dict for {corner offset} $corners {
    if {abs($offset) > $port_target} {
      set late 1
    }
  }
  if {!$late} {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells $cell]]
  set entry [$inst findITerm CLK]
  set own [[[$entry getNet] getFirstOutput] getInst]
  if {[string match eco_clock_slew_* [$own getName]]} {
    set entry [$own findITerm A]
  }
  set driver [[[$entry getNet] getFirstOutput] getInst]
  if {[string match ICG* [[$driver getMaster] getName]]} {
    set candidates [dict get $gates [gate_key $driver]]
    set reach 60000
  } elseif {[lsearch -exact $leaves $driver] >= 0} {
    set candidates $leaves
    set reach 40000
  } else {
    puts "Port registers: $cell stays on [$driver getName]"
    continue
  }
  lassign [$inst getLocation] x y
  set here [clock_at [get_full_name [get_pins -of_objects [get_cells [$driver getName]] -filter "direction == output"]]]
  set best ""
  set best_distance $reach
  foreach copy $candidates {
    if {$copy eq $driver} {
      continue
    }
    lassign [$copy getLocation] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance >= $best_distance} {
      continue
    }
    set there [clock_at [get_full_name [get_pins -of_objects [get_cells [$copy getName]] -filter "direction == output"]]]
    if {![dict size $there]} {
      continue
    }
    set fits 1
    dict for {corner offset} $corners {
      set new [expr {$offset + [dict get $there $corner] - [dict get $here $corner]}]
      if {abs($new) > $port_target - 5} {
        set fits 0
      }
    }
    if {$fits} {
      set best $copy
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    puts "Port registers: nothing near the mean within reach for $cell on [$driver getName]"
    continue
  }
  $entry disconnect
  $entry connect [[$best findITerm [expr {[string match ICG* [[$best getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
  puts [format "Port registers: %s from %s to %s, %.1f um away" $cell [$driver getName] [$best getName] [expr {$best_distance / 1000.0}]]
  incr moved
}
set offsets [port_offsets]
puts [format "Port registers: %d delay buffers out, %d registers moved, worst now %.1f ps from the mean" \
  $removed $moved [worst_offset $offsets]]

# Slew on the extracted wires
# repair_design judges a net on its own wire estimate, and passed nets
# that sign-off read at up to 0.506 ns (run 21a: 123 um from a BUFx6f
# with 54.7 fF of wire, and 70 um from a NAND2x1). A load pin over 85% of
# the 320 ps limit on the extracted wires gets a buffer a third of the way
# from the driver to the far loads, which then drives them.
set slew_target [expr {0.85 * 320}]
set slow {}
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
  if {[get_property $pin is_clock] || [get_property $pin is_register_clock]} {
    continue
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $slew_target} {
    dict lappend slow [get_nets -of_objects $pin] [get_full_name $pin]
  }
}
set count 0
dict for {sta_net loads} $slow {
  set net_name [get_full_name $sta_net]
  set net [sta::sta_to_db_net $sta_net]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] - dx dy
  # The loads beyond 30 um of the driver; a near load misses with them
  set far {}
  set sx 0
  set sy 0
  foreach pin [get_pins -of_objects $sta_net -filter "direction == input"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    lassign [$iterm getAvgXY] - lx ly
    if {abs($lx - $dx) + abs($ly - $dy) > 30000} {
      lappend far [get_full_name $pin]
      incr sx $lx
      incr sy $ly
    }
  }
  if {![llength $far]} {
    puts "Slew: $net_name misses near its driver ([llength $loads] loads)"
    continue
  }
  set buffer eco_slew_$count
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $far -buffer_name $buffer -net_name ${buffer}_net
  set x [expr {$dx + (($sx / [llength $far]) - $dx) / 3}]
  set y [expr {$dy + (($sy / [llength $far]) - $dy) / 3}]
  # insert_buffer takes the name as a prefix
  set inserted [[[sta::sta_to_db_pin [get_pins [lindex $far 0]]] getNet] getFirstOutput]
  [$inserted getInst] setLocation $x $y
  puts [format "Slew: %s, %d far loads behind %s" $net_name [llength $far] [[$inserted getInst] getName]]
  incr count
}
puts "Slew on the extracted wires: [dict size $slow] nets over [format %.0f $slew_target] ps, $count buffered"

# Routing again lengthens some nets, so slew and load keep 10% in hand
# Taking a buffer out joins two nets' global routes, and inside the
# incremental global route that stopped the repair (GRT-0703, run 28), so
# the setup repair leaves the buffers in.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal

# Useful skew at clock gates
# An input such as chn_valid reaches a gate's enable through logic, and
# the gate is clocked a gate delay ahead of its registers, so a gate whose
# enable still misses while every path that leaves its registers has 40
# ps to spare waits behind one small buffer (about 15 ps at SS).
set endpoints {}
foreach path [find_timing_paths -path_delay max -scenes ss -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
  lappend endpoints [get_full_name [get_property $path endpoint]]
}
set count 0
foreach endpoint $endpoints {
  set pin [get_pins -quiet $endpoint]
  if {$pin eq "" || [get_property $pin lib_pin_name] ne "ENA"} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  set inst [sta::sta_to_db_inst $cell]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set registers {}
  foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $name/GCLK]]] {
    if {[get_property $load lib_pin_name] eq "CLK"} {
      lappend registers [get_cells -of_objects $load]
    }
  }
  if {![llength $registers]} {
    continue
  }
  set from_slack 1e9
  foreach out [find_timing_paths -path_delay max -scenes ss -from $registers -group_path_count 1] {
    set from_slack [get_property $out slack]
  }
  if {$from_slack >= 40} {
    set buffer eco_gate_skew_$count
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $name/CLK] \
      -buffer_name $buffer -net_name ${buffer}_clk
    incr count
  }
}
puts "Useful skew at clock gates: $count gates behind one more buffer"
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal

eco_route $before "Last ECO" eco_last

save_stage 5_5_1_eco_last
