# Cell counts and area of one level by class, and their growth from synthesis

source $::env(FLOW_DIR)/platform.tcl

set level $::env(LEVEL)
set final_db $::env(ODB)
set synth_netlist $::env(SYNTH_NETLIST)

proc refuse {text} {
  puts "CELL BREAKDOWN ERROR: $text"
  exit 1
}

proc lookup {dictionary key} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return 0
}

# Master kinds
proc master_kind {master} {
  set name [$master getName]
  foreach {kind pattern} {
    sram {^fakeram}
    tile {^det_tile$}
    fill {^(FILLER|DECAP)}
    tap {^TAPCELL}
    tie {^TIE(HI|LO)}
    scan {^SDF[HL]}
    flop {^(ASYNC_)?DFF[HL]}
    gate {^ICG}
    buffer {^(BUF|HB)}
    inverter {^(INV|CKINVDC)}
  } {
    if {[regexp $pattern $name]} {
      return $kind
    }
  }
  if {[$master getType] eq "CORE"} {
    return logic
  }
  return unknown
}

# Classes, first match wins. Each row gives the class, the step that makes
# its cells, the master kinds it accepts and the instance name pattern.
# Anything that matches no row is an error, so a new repair or a renamed
# buffer shows up here instead of being counted as logic.
set classes {
  "logic" "synthesis" {logic inverter} {^_\d+_$}
  "tie cells" "synthesis" {tie} {}
  "synthesis buffers" "synthesis" {buffer} {^_\d+_$}
  "plain flops" "synthesis" {flop} {}
  "scan flops" "scan swap" {scan} {}
  "clock gates" "synthesis" {gate} {}
  "trunk buffers" "clock trunk" {buffer inverter} {^clkbuf_(trunk|balance)_\d+$}
  "leaf delay buffers" "clock trunk" {buffer inverter} {^clkbuf_leaf_delay_\d+_\d+$}
  "SRAM clock buffers" "clock stage" {buffer inverter} {^clkbuf_sram_\d+$}
  "clock tree buffers" "clock_tree_synthesis" {buffer inverter} {^clkbuf_}
  "clock dummy loads" "clock_tree_synthesis" {buffer inverter} {^clkload\d+$}
  "clock delay buffers" "clock_tree_synthesis" {buffer inverter} {^delaybuf_\d+_}
  "clock skew buffers" "ECO" {buffer inverter} {^eco_skew_(late_)?\d+$}
  "hold buffers" "repair_timing -hold" {buffer} {^hold\d+$}
  "last ECO clock buffers" "last ECO" {buffer inverter} {^eco_(clock_slew|gate_skew)_\d+$}
  "last ECO hold buffers" "last ECO" {buffer} {^eco_hold_\d+$}
  "last ECO slew buffers" "last ECO" {buffer} {^eco_slew_\d+$}
  "last ECO port leaf buffers" "last ECO" {buffer inverter} {^eco_port_leaf_\d+$}
  "port buffers" "buffer_ports" {buffer} {^(input|output)\d+$}
  "placement buffers" "global_placement" {buffer} {^place\d+$}
  "wire repeaters" "repair_design" {buffer inverter} {^wire\d+$}
  "max length repeaters" "repair_design" {buffer inverter} {^max_length\d+$}
  "slew and load buffers" "repair_design" {buffer inverter} {^load_slew\d+$}
  "rebuffers" "repair_timing -setup" {buffer inverter} {^rebuffer\d+$}
  "load splits" "repair_timing -setup" {buffer inverter} {^split\d*$}
  "gate clones" "repair_timing -setup" {buffer inverter logic} {^clone\d+$}
  "taps" "tapcell" {tap} {^TAP_TAPCELL_ROW_}
  "end caps" "tapcell" {tap} {^PHY_EDGE_ROW_}
  "fill" "filler_placement" {fill} {^FILLER}
  "SRAM macros" "floorplan" {sram} {}
  "tile macros" "floorplan" {tile} {}
}

proc classify {block} {
  global classes
  set counts {}
  set areas {}
  set unknown {}
  set kinds {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![dict exists $kinds $master_name]} {
      dict set kinds $master_name [master_kind $master]
    }
    set kind [dict get $kinds $master_name]
    set name [$inst getName]
    set found ""
    foreach {class step accepted pattern} $classes {
      if {$kind in $accepted && ($pattern eq "" || [regexp $pattern $name])} {
        set found $class
        break
      }
    }
    if {$found eq ""} {
      lappend unknown "$name ($master_name, $kind)"
      continue
    }
    dict incr counts $found
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    dict set areas $found [expr {[lookup $areas $found] + $area}]
  }
  if {[llength $unknown]} {
    puts "[llength $unknown] instances of [$block getName] match no class:"
    foreach item [lrange [lsort $unknown] 0 49] {
      puts "  $item"
    }
    if {[llength $unknown] > 50} {
      puts "  ..."
    }
    refuse "[llength $unknown] instances of unknown class in [$block getName]"
  }
  set dbu [[$block getDb] getDbuPerMicron]
  dict for {class area} $areas {
    dict set areas $class [expr {$area / $dbu / $dbu}]
  }
  return [list $counts $areas]
}

# Synthesized netlist
set synth {}
if {$synth_netlist ne ""} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $sram_lefs] {
    read_lef $lef
  }
  if {$level ne "det_tile"} {
    read_lef $::env(TILE_VIEWS)/det_tile.lef
  }
  # Areas come from the LEF, so the netlist is linked without Liberty
  suppress_message ORD 2011
  read_verilog $synth_netlist
  if {[catch {link_design $level} message]} {
    refuse "$synth_netlist does not link as $level: $message"
  }
  set synth [classify [ord::get_db_block]]
}

# Final database, in a database of its own
set final_database [odb::dbDatabase_create]
if {[catch {odb::read_db $final_database $final_db} message]} {
  refuse "$final_db is not a readable database: $message"
}
set chip [$final_database getChip]
if {$chip eq "NULL"} {
  refuse "$final_db holds no design"
}
set block [$chip getBlock]
if {[$block getName] ne $level} {
  refuse "$final_db holds [$block getName], not $level"
}
set final [classify $block]

# Table
proc cell {data index class} {
  return [lookup [lindex $data $index] $class]
}

set header [format "%-22s %-22s %8s %11s" class "made by" cells "area um2"]
if {$synth ne ""} {
  append header [format " %8s %11s %8s %11s" "synth" "synth um2" "growth" "growth um2"]
}
puts "Cells of $level by class, [file tail $final_db][expr {$synth ne "" ? " against [file tail $synth_netlist]" : ""}]"
puts ""
puts $header
puts [string repeat - [string length $header]]

set totals {}
foreach {class step accepted pattern} $classes {
  set count [cell $final 0 $class]
  set area [cell $final 1 $class]
  set synth_count [expr {$synth ne "" ? [cell $synth 0 $class] : 0}]
  set synth_area [expr {$synth ne "" ? [cell $synth 1 $class] : 0}]
  if {$count == 0 && $synth_count == 0} {
    continue
  }
  set row [format "%-22s %-22s %8d %11.1f" $class $step $count $area]
  if {$synth ne ""} {
    append row [format " %8d %11.1f %+8d %+11.1f" $synth_count $synth_area \
      [expr {$count - $synth_count}] [expr {$area - $synth_area}]]
  }
  puts $row
  set groups all
  if {$class ni {fill "SRAM macros" "tile macros"}} {
    lappend groups cells
  }
  foreach group $groups {
    foreach {key value} [list count $count area $area synth_count $synth_count synth_area $synth_area] {
      dict set totals $group $key [expr {[lookup [lookup $totals $group] $key] + $value}]
    }
  }
}

puts [string repeat - [string length $header]]
foreach {group title} {cells "standard cells, no fill" all "all instances"} {
  set item [dict get $totals $group]
  set row [format "%-45s %8d %11.1f" $title [dict get $item count] [dict get $item area]]
  if {$synth ne ""} {
    set synth_count [dict get $item synth_count]
    set synth_area [dict get $item synth_area]
    append row [format " %8d %11.1f %+8d %+11.1f" $synth_count $synth_area \
      [expr {[dict get $item count] - $synth_count}] [expr {[dict get $item area] - $synth_area}]]
  }
  puts $row
}
puts ""
puts "CELL BREAKDOWN DONE: [dict get $totals all count] instances of $level classified"
