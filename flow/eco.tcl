# Timing ECO on the routed level

source $::env(FLOW_DIR)/open_clocked.tcl

open_clocked_stage $level_dir/5_2_route.odb
set_dont_use [lsearch -all -inline -not -regexp $dont_use_cells {^(SDF|ICG)}]
set block [ord::get_db_block]

extract_stage 5_3_eco_before
report_stage 5_3_eco_before

# The first resize of repair_timing crashed in the global router's
# callback (grt::GlobalRouter::addDirtyNet) on the routed database, at the
# top and, with the fuse multiply in two steps, in the tile too, so the
# wires are taken off and the level is routed globally before repair.
# Every wire is routed again below anyway. The extracted parasitics stay
# with the timer until the repair ends.
# The same layer reserves as the routing stage and the tree's balance.
# The ECO's routes ran on the router's stock reserves (run 17), and its
# second route left the spine's clock nets about twice as long as the
# routing stage had (clknet_3_5__leaf_u_residual_unit.stage7_clk 74.6 um
# after the routing stage, 155.6 um after the ECO), so the clock arrived
# later after hold repair than during it.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M5 0.2
if {$level ne "det_tile"} {
  set_global_routing_layer_adjustment M6-M7 0.15
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -congestion_iterations 50

# Masters and places before the changes
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair on extracted parasitics
# Slew, load and fanout first. Every wire is routed again below, which
# moved tile slacks by up to 8 ps either way (run 12), so setup is
# repaired to a 10 ps margin.
repair_design
repair_timing -setup -setup_margin 10

# Useful skew in the tile
# After the repair, a flop still within the margin while every path that
# leaves it has at least 40 ps to spare waits behind one small buffer,
# about 15 ps at SS. The fuse unit's multiply-add takes two steps, so its
# results no longer wait behind two more buffers each, which had spread
# the tile's flops over 128 ps at SS.
if {$level eq "det_tile"} {
  # A new path search frees the paths of the last one, so the endpoints
  # are taken by name first
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -scenes ss -group_path_count 500 -endpoint_path_count 1 -slack_max 10] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  set late {}
  foreach endpoint $endpoints {
    set cell [get_cells -of_objects [get_pins $endpoint]]
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$clock_pin eq ""} {
      continue
    }
    set from_slack 1e9
    foreach out [find_timing_paths -path_delay max -scenes ss -from $cell -group_path_count 1] {
      set from_slack [get_property $out slack]
    }
    if {$from_slack >= 40} {
      lappend late [get_full_name $clock_pin]
    }
  }

  # A flop that would come later than every flop of the tree widens the
  # flat skew over both levels (review R28; run 27's tile on the smaller
  # outline: 55 flops, spread 68.8 ps at SS against 47.7), so only a flop
  # whose clock comes at least one buffer before the tile's latest gets one
  sta::find_timing_cmd 1
  set latest -1e9
  set arrival {}
  foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      error "no clock arrival at [get_full_name $pin]"
    }
    set time [sta::time_sta_ui [$path arrival]]
    dict set arrival [get_full_name $pin] $time
    set latest [expr {max($latest, $time)}]
  }
  set skew_buffer_ps 20.0
  set kept 0
  set count 0
  foreach pin [lsort -unique $late] {
    if {[dict get $arrival $pin] + $skew_buffer_ps > $latest} {
      incr kept
      continue
    }
    set name eco_skew_late_$count
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $pin] \
      -buffer_name $name -net_name ${name}_clk
    incr count
  }
  puts [format "Useful skew: %d flops behind one more buffer, %d left as they are within %.0f ps of the latest clock (%.1f ps)" \
    $count $kept $skew_buffer_ps $latest]
  repair_timing -setup -setup_margin 10
}
repair_timing -hold -hold_margin 10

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

# Routing again
# Incremental global routing stops on this database (GRT-0703), so every
# signal wire is removed and both routers run again on the final cells.
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr count
  }
}
puts "ECO: $count new, resized or moved cells"
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -congestion_iterations 50 -verbose

set reports $level_dir/reports
# The first routed top held 66 violations from the 5th pass to the 20th,
# at about 2 minutes a pass, so the router stops after 10 passes here. The
# tile is clean after 5.
detailed_route \
  -output_drc $reports/eco_drc.rpt \
  -droute_end_iter 10 \
  -or_seed 42 \
  -verbose 1

save_stage 5_3_eco
