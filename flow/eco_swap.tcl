# Metal-neutral ECO: threshold swaps on the routed level, chosen here on
# extracted parasitics and applied by flow/eco_swap_apply.tcl

source $::env(FLOW_DIR)/open_clocked.tcl

open_clocked_stage $level_dir/5_3_eco.odb
set block [ord::get_db_block]
set db [ord::get_db]

extract_stage 5_4_swap_before
report_stage 5_4_swap_before

# The ECO stage routes every net again, which leaves a few paths a few ps
# short (the tile of run 13 missed by 0.3 ps at sign-off on 4 endpoints).
# LVT and SLVT cells share their footprint and pins, so logic cells on the
# paths within 10 ps of failing go to SLVT with the routing untouched.
# Sign-off read one such path 7 ps worse than this extraction (run 14).
# A flop on such a path goes to SLVT only where its paths in and out have
# 10 ps of hold at FF. Clock gates, hold buffers and the clock tree keep
# their cells, so that hold and the tree's balance stay as routed.
# Cells that drive a clock net
proc on_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Worst hold slack at FF of the paths into and out of a flop
proc hold_slack {name} {
  set cell [get_cells [string map {[ \\[ ] \\]} $name]]
  set worst 1e9
  foreach side {-from -to} {
    foreach path [find_timing_paths -path_delay min -scenes ff $side $cell -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# The database keeps the netlist's escapes in names, and STA drops them
set insts {}
foreach inst [$block getInsts] {
  dict set insts [string map {\\ {}} [$inst getName]] $inst
}

set swaps {}
set swapped 0
for {set round 0} {$round < 6} {incr round} {
  # A new path search frees the paths of the last one, so names come first
  set names {}
  foreach path [find_timing_paths -path_delay max -scenes ss -group_path_count 300 -endpoint_path_count 4 -slack_max 10] {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell ne ""} {
        lappend names [string map {\\ {}} [get_full_name $cell]]
      }
    }
  }

  set count 0
  foreach name [lsort -unique $names] {
    if {![dict exists $insts $name]} {
      continue
    }
    set inst [dict get $insts $name]
    if { [regexp {^(clk|delaybuf|eco_skew|hold)} $name] || [on_clock $inst]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^(ICG|DHL|DLL)} $master] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} {
      continue
    }
    if {[regexp {^(SDF|DFF)} $master] && [hold_slack $name] < 10} {
      continue
    }
    set fast [$db findMaster ${stem}SL]
    if {$fast eq "NULL"} {
      continue
    }
    $inst swapMaster $fast
    lappend swaps [list [$inst getName] [$fast getName]]
    incr count
  }
  puts "Swap round $round: $count cells to SLVT"
  incr swapped $count
  if {$count == 0} {
    break
  }
}
puts "Swap: $swapped cells to SLVT"

report_stage 5_4_swap

# Extraction drops the router's patches from the wires, so this session's
# database is not saved
set file [open $level_dir/5_4_swap.txt w]
foreach swap $swaps {
  puts $file $swap
}
close $file
