# Last ECO on the routed level
#
# The ECO's second route moves the clock arrivals and lengthens some nets
# (R22), so the slew, setup and hold misses that it leaves are repaired
# here on the routed wires. Run 20 left 52 pins over the slew limit, 4
# setup and 73 hold endpoints at sign-off after that route. Only the nets
# that the repair touches get new global routes; every other net keeps
# its guides, and the detailed router routes all nets again inside them.

source $::env(FLOW_DIR)/open_clocked.tcl

open_clocked_stage $level_dir/5_4_swap.odb
set_dont_use [lsearch -all -inline -not -regexp $dont_use_cells {^(SDF|ICG)}]
set block [ord::get_db_block]

extract_stage 5_5_eco_last_before
report_stage 5_5_eco_last_before

# Masters and places before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Margins for the last route. Routing again inside the same guides moved
# slack by up to 7 ps elsewhere, and the flow read setup 6.5 ps better
# than sign-off on run 20.
set setup_margin 10
set hold_margin 10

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

# Routing again lengthens some nets, so slew and load keep 10% in hand
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin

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
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Hold endpoints that the repair leaves (RSZ-0064: the ECO stage of run 21
# stopped at -3.4 ps against its 10 ps margin) get a buffer of their own
# ahead of the endpoint pin, beside its register, where setup at SS has 30
# ps to spare; up to three rounds
set count 0
for {set round 0} {$round < 3} {incr round} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -scenes {ss ff} -group_path_count 1000 -endpoint_path_count 1 -slack_max [expr {$hold_margin / 2.0}]] {
    set pin [get_property $path endpoint]
    if {![$pin is_top_level_port]} {
      lappend pins $pin
    }
  }
  set added 0
  foreach pin [lsort -unique $pins] {
    set setup 1e9
    foreach path [find_timing_paths -path_delay max -scenes ss -to $pin -group_path_count 1] {
      set setup [get_property $path slack]
    }
    if {$setup < 30} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set buffer eco_hold_$count
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list [get_full_name $pin]] \
      -buffer_name $buffer -net_name ${buffer}_net
    lassign [$inst getLocation] x y
    [[[[$inst findITerm [get_property $pin lib_pin_name]] getNet] getFirstOutput] getInst] setLocation $x $y
    incr count
    incr added
  }
  puts "Hold, round $round: [llength [lsort -unique $pins]] endpoints under [expr {$hold_margin / 2.0}] ps, $added buffered"
  if {!$added} {
    break
  }
}

# Only new and resized cells move
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# New global routes for every net on a new, resized or moved cell
set changed 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Last ECO: $changed new, resized or moved cells, [dict size $nets] nets with new global routes"
global_route -end_incremental

# The detailed router stopped on untouched nets when their wires were
# kept (checkConnectivity break after 35 minutes, run 20), so every signal
# wire is taken off and all nets are routed again in their guides
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set reports $level_dir/reports
detailed_route \
  -output_drc $reports/eco_last_drc.rpt \
  -droute_end_iter 10 \
  -or_seed 42 \
  -verbose 1

save_stage 5_5_eco_last
