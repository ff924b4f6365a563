# Flat timing of speke_det with the tile's netlist and SPEF under every instance

source flow/platform.tcl

set out $::env(OUT)

proc refuse {text} {
  puts "FLAT TIMING ERROR: $text"
  exit 1
}

suppress_msg 1212

# libraries
set corners {ss ff}
set seen {}
foreach corner $corners {
  foreach lib [concat [cell_libs $corner] $sram_libs] {
    if {$lib ni $seen} {
      read_liberty $lib
      lappend seen $lib
    }
  }
}

# netlists, the tile's under every instance
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(TILE_NETLIST)
link_design speke_det

set tiles [get_cells -filter "ref_name == det_tile" *]
if {![llength $tiles]} {
  refuse "the top netlist holds no det_tile instance"
}
foreach tile $tiles {
  if {![get_property $tile is_hierarchical]} {
    refuse "[get_full_name $tile] is not linked to the tile netlist"
  }
}

# Physical-only cells (taps) have no Liberty and no pins. Any other cell
# without a model would cut paths, so it stops the run.
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] eq "NULL" && [llength [get_pins -quiet -of_objects $instance]]} {
    refuse "[get_full_name $instance] ([get_property $instance ref_name]) has no timing model"
  }
}

# Scenes and parasitics come before the SDC, because the SDC picks the
# register at the mean clock arrival while it is read.
set_mode func
foreach corner $corners {
  define_scene $corner -mode func -liberty [concat [cell_libs $corner] $sram_libs]
}
read_spef $::env(TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}

# A driver without parasitics is allowed only where its net has no load,
# as on the tile's unused inputs.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  refuse "no parasitic annotation report"
}
set missing {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  if {![llength $driver]} {
    refuse "unparsed line of the parasitic annotation report: $line"
  }
  if {[llength [get_fanout -from $driver -pin_levels 1 -flat -trace_arcs all]] > 1} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  refuse "[llength $missing] loaded drivers have no parasitics ([join [lrange $missing 0 2] {, }] ...); is each SPEF the one of its netlist?"
}

# constraints, with propagated clocks
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)

# Registers and macros by full name, for the groups below
set sequentials {}
foreach cell [all_registers -cells] {
  dict set sequentials [get_full_name $cell] $cell
}
foreach cell [get_cells -filter "ref_name =~ fakeram*" *] {
  dict set sequentials [get_full_name $cell] $cell
}

proc group {pattern} {
  global sequentials
  set cells [dict values [dict filter $sequentials script {name cell} {regexp $pattern $name}]]
  if {![llength $cells]} {
    refuse "no register matches $pattern"
  }
  return $cells
}

# The functional inputs of registers and macros, so that the sections below
# leave out the scan shift paths into SI
proc data_pins {cells} {
  set pins {}
  foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
    if {![get_property $pin is_register_clock] && [get_property $pin lib_pin_name] ni {SI SE CLK clk}} {
      lappend pins $pin
    }
  }
  return $pins
}

# The worst path end of one check at one corner, or "" when there is no path
proc worst {delay corner args} {
  set ends [find_timing_paths {*}$args -path_delay $delay -scenes $corner \
    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  return [lindex $ends 0]
}

# A hierarchical pin has no timing node, so the clock arrival at a tile pin
# is taken at the first cell behind it less the Elmore delay of the tile's
# own wire from the pin to that cell, read from the tile SPEF. The result is
# an estimate, without derating and for an ideal step at the pin.
proc tile_wire_delays {port} {
  global tiles
  set spef $::env(TILE_SPEF)
  set file [open $spef]
  set names {}
  set mode header
  set cap_scale ""
  set res_scale ""
  set root ""
  set loads {}
  set caps {}
  set neighbours {}
  while {[gets $file line] >= 0} {
    if {$mode eq "header"} {
      if {[regexp {^\*C_UNIT\s+1\s+(PF|FF)} $line -> unit]} {
        set cap_scale [dict get {PF 1000.0 FF 1.0} $unit]
      } elseif {[regexp {^\*R_UNIT\s+1\s+(OHM|KOHM)} $line -> unit]} {
        set res_scale [dict get {OHM 1.0 KOHM 1000.0} $unit]
      } elseif {$line eq "*NAME_MAP"} {
        set mode map
      }
      continue
    }
    if {$mode eq "map"} {
      if {[regexp {^\*(\d+)\s+(\S+)$} $line -> id name]} {
        dict set names "*$id" [string map {\\ {}} $name]
      } elseif {[string match {\*PORTS*} $line] || [string match {\*D_NET *} $line]} {
        set mode nets
      } else {
        continue
      }
    }
    if {$mode eq "nets"} {
      if {[regexp {^\*D_NET\s+(\S+)\s} $line -> id]} {
        if {[dict exists $names $id]} {
          set id [dict get $names $id]
        }
        if {$id eq $port} {
          set mode CONN
        }
      }
      continue
    }
    if {$line eq "*END"} {
      break
    }
    if {[regexp {^\*(CONN|CAP|RES)$} $line -> section]} {
      set mode $section
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    switch $mode {
      CONN {
        if {[lindex $fields 0] eq "*P"} {
          set root [lindex $fields 1]
        } elseif {[lindex $fields 0] eq "*I" && [lindex $fields 2] eq "I"} {
          lappend loads [lindex $fields 1]
        }
      }
      CAP {
        set node [lindex $fields 1]
        dict set caps $node [expr {[dict_value $caps $node] + [lindex $fields end] * $cap_scale}]
      }
      RES {
        lassign $fields index from to resistance
        set resistance [expr {$resistance * $res_scale}]
        dict lappend neighbours $from [list $to $resistance]
        dict lappend neighbours $to [list $from $resistance]
      }
    }
  }
  close $file
  if {$cap_scale eq "" || $res_scale eq ""} {
    refuse "no capacitance or resistance unit in $spef"
  }
  if {$root eq "" || ![llength $loads]} {
    refuse "no parasitics of the port $port in $spef"
  }

  # load pin names and their input capacitance
  set reference [get_full_name [lindex $tiles 0]]
  set pin_names {}
  foreach node $loads {
    if {![regexp {^(\*\d+):(\S+)$} $node -> instance pin] || ![dict exists $names $instance]} {
      refuse "unparsed load $node of $port in $spef"
    }
    set name [dict get $names $instance]/$pin
    set pin [get_pins -quiet $reference/$name]
    if {![llength $pin] || [$pin liberty_port] eq "NULL"} {
      refuse "no cell model for $reference/$name, a load of $port"
    }
    set liberty [$pin liberty_port]
    dict set caps $node [expr {[dict_value $caps $node] + [get_property $liberty capacitance]}]
    dict set pin_names $node $name
  }

  # Elmore delay over the tree from the pin
  set order [list $root]
  set parent [dict create $root ""]
  set resistance_up {}
  for {set i 0} {$i < [llength $order]} {incr i} {
    set node [lindex $order $i]
    foreach item [dict_value $neighbours $node {}] {
      lassign $item next resistance
      if {$next eq [dict get $parent $node]} {
        continue
      }
      if {[dict exists $parent $next]} {
        refuse "the parasitics of $port in $spef are not a tree"
      }
      dict set parent $next $node
      dict set resistance_up $next $resistance
      lappend order $next
    }
  }
  set downstream {}
  foreach node [lreverse $order] {
    dict set downstream $node [expr {[dict_value $downstream $node] + [dict_value $caps $node]}]
    set up [dict get $parent $node]
    if {$up ne ""} {
      dict set downstream $up [expr {[dict_value $downstream $up] + [dict get $downstream $node]}]
    }
  }
  set elmore [dict create $root 0.0]
  foreach node [lrange $order 1 end] {
    set up [dict get $parent $node]
    dict set elmore $node [expr {[dict get $elmore $up] + [dict get $resistance_up $node] * [dict get $downstream $node] / 1000.0}]
  }
  set delays {}
  dict for {node name} $pin_names {
    if {![dict exists $elmore $node]} {
      refuse "$name is not connected to $port in $spef"
    }
    dict set delays $name [dict get $elmore $node]
  }
  return $delays
}

proc dict_value {dictionary key {default 0.0}} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return $default
}

# Clock arrivals of one reported path, from the clock edge: the top's driver
# of the tile pin, the tile pin, the first cell in the tile and the flop
proc clock_arrivals {text startpoint endpoint} {
  global tile_wire
  set found {}
  set side ""
  set edge 0.0
  set previous {}
  set crossed ""
  foreach row [split $text \n] {
    if {[regexp {^\s*(?:-?[\d.]+\s+)*(-?[\d.]+)\s+clock \S+ \((rise|fall) edge\)} $row -> time]} {
      set side [expr {$side eq "" ? "launch" : "capture"}]
      set edge $time
      continue
    }
    if {[regexp {data (arrival|required) time} $row]} {
      set side [expr {$side eq "launch" ? "between" : "done"}]
      continue
    }
    if {$side ni {launch capture}} {
      continue
    }
    if {[dict exists $found $side flop]} {
      continue
    }
    if {[regexp {^\s+(\S+) \(det_tile\)\s*$} $row -> pin]} {
      if {$crossed ne ""} {
        refuse "the $side clock crosses two tile pins: $crossed and $pin"
      }
      set crossed $pin
      dict set found $side driver $previous
      continue
    }
    if {![regexp {^\s*(?:-?[\d.]+\s+)*(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\(} $row -> time pin]} {
      continue
    }
    set time [expr {$time - $edge}]
    set previous [list $pin $time]
    if {$crossed ne "" && ![dict exists $found $side pin]} {
      regexp {^([^/]+)/(.+)$} $pin -> tile inner
      set port [lindex [split $crossed /] end]
      if {![dict exists $tile_wire $port]} {
        dict set tile_wire $port [tile_wire_delays $port]
      }
      if {![dict exists $tile_wire $port $inner]} {
        refuse "$pin is not a load of the tile pin $crossed"
      }
      dict set found $side pin [list $crossed [expr {$time - [dict get $tile_wire $port $inner]}]]
      dict set found $side root $previous
    }
    regsub {/[^/]+$} [expr {$side eq "launch" ? $startpoint : $endpoint}] / flop
    if {[string equal -length [string length $flop] $flop $pin]} {
      dict set found $side flop $previous
      set crossed ""
    }
  }
  foreach side {launch capture} {
    foreach item {driver pin root flop} {
      if {![dict exists $found $side $item]} {
        refuse "no $side clock arrival at the $item in the path from $startpoint to $endpoint"
      }
    }
  }
  return $found
}

file mkdir $out
set report [open $out/flat_timing.rpt w]
proc line {text} {
  global report
  puts $text
  puts $report $text
}

sta::set_report_path_format full_clock_expanded
# input pins, hierarchical pins
sta::set_report_path_fields 1 1 0 0 0 0 0 0
set failures 0
set checks {{max ss setup} {min ss hold} {max ff setup} {min ff hold}}
set worst_ends {}
set loop_ends {}

# One row for each check of a section, and the worst path of each kind of
# section kept for the path report. A section without paths fails.
proc section {kind title args} {
  global checks failures worst_ends loop_ends
  foreach check $checks {
    lassign $check delay corner name
    set end [worst $delay $corner {*}$args]
    if {$end eq ""} {
      incr failures
      line [format "FAIL  %-44s %-5s %-3s %9s  no paths found" $title $name $corner -]
      continue
    }
    set slack [sta::time_sta_ui [$end slack]]
    set path [$end path]
    set endpoint [get_full_name [$path pin]]
    set startpoint [get_full_name [[$path start_path] pin]]
    set ok [expr {$slack >= 0}]
    if {!$ok} {
      incr failures
    }
    line [format "%-4s  %-44s %-5s %-3s %9.1f  %s to %s" [expr {$ok ? "PASS" : "FAIL"}] \
      $title $name $corner $slack $startpoint $endpoint]
    set key "$kind, $name at $corner"
    set text ""
    if {$kind eq "accumulator loop" || ![dict exists $worst_ends $key] || $slack < [lindex [dict get $worst_ends $key] 0]} {
      sta::redirect_string_begin
      sta::report_path_end $end
      set text [sta::redirect_string_end]
    }
    if {![dict exists $worst_ends $key] || $slack < [lindex [dict get $worst_ends $key] 0]} {
      dict set worst_ends $key [list $slack $title $text]
    }
    if {$kind eq "accumulator loop"} {
      dict set loop_ends $title $name $corner [list $slack $startpoint $endpoint $text]
    }
  }
}

line "Flat timing of speke_det over [llength $tiles] tiles (slack in ps, setup and hold at SS and FF)"
line ""

# whole design
section "all paths" "all paths"

# Accumulator loops of each tile: every path into its sums. Each tile input
# is registered, so these paths start at the sums, the terms and the load
# flag of the same tile.
foreach tile $tiles {
  set name [get_full_name $tile]
  section accumulators "accumulators $name" -to [data_pins [group "^$name/sum_\[iqg\]\\\["]]
}

# The single-cycle loop itself, from the sums back into the sums
foreach tile $tiles {
  set name [get_full_name $tile]
  set sums [group "^$name/sum_\[iqg\]\\\["]
  section "accumulator loop" "loop $name" -from $sums -to [data_pins $sums]
}

# Residual path, stage k being loaded at the k-th edge after the copy A read.
# Side inputs registered at the same edge (samples, the previous residual
# word and the copy B row) are timed with their stage.
set tile "([join [lmap tile $tiles {get_full_name $tile}] |])/"
set stages [list \
  1 "copy A row" \
    {^u_chn_a[01]\.u_macro$} \
    {^u_chn_a[01]\.read_data\[} \
  2 "row slices to the tiles" \
    {^u_chn_a[01]\.read_data\[} \
    {^fwd_h\[} \
  3 "tile input registers" \
    {^fwd_h\[} \
    "^${tile}fwd_h_q\\\[" \
  4 "P and Q products" \
    "^${tile}fwd_h_q\\\[" \
    "^${tile}u_fwd_mult\\.(product_(ii|qq|iq|qi)|energy)\\\[" \
  5 "tile output registers" \
    "^${tile}u_fwd_mult\\.(product_(ii|qq|iq|qi|variance)|energy)\\\[" \
    "^${tile}fwd_(p_i|p_q|q)\\\[" \
  6 "column sums, y, residual word" \
    "^(${tile}fwd_(p_i|p_q|q)\\\[|u_(smp|res)_\[01\]\\.u_macro$|u_residual_unit\\.g_bypass)" \
    {^(u_reduce_tree\.g_column|u_residual_unit\.smp[01]_read_data\[|u_res_[01]\.read_data\[|u_residual_unit\.bypass_word\[)} \
  7 "sum of eight, (64 + m) Z'" \
    {^(u_reduce_tree\.g_column|u_residual_unit\.smp[01]_read_data\[|u_res_[01]\.read_data\[|u_residual_unit\.bypass_word\[)} \
    {^(sum_(p_i|p_q|q)\[|u_residual_unit\.(scaled_z_[iq]|previous_exponent|y_[iq])\[|u_residual_unit\.no_previous)} \
  8 "W', y - p, qs, tau" \
    {^(sum_(p_i|p_q|q)\[|res_noise\[|u_residual_unit\.(scaled_z_[iq]|previous_exponent|y_[iq])\[|u_residual_unit\.no_previous)} \
    {^u_residual_unit\.(w_prev_[iq]|difference_[iq]|qs|tau)\[} \
  9 "qs W', rho" \
    {^u_residual_unit\.(w_prev_[iq]|difference_[iq]|qs|tau)\[} \
    {^u_residual_unit\.(product_[iq]|partial_[iq]|partial_round_[iq]|rho)\[} \
  10 "z, residual word written" \
    {^u_residual_unit\.(product_[iq]|partial_[iq]|partial_round_[iq]|rho)\[} \
    {^(u_residual_unit\.(z_[iq]|rho_out)\[|u_residual_unit\.g_bypass|u_res_[01]\.u_macro$)} \
  11 "rho z partial products, copy B row" \
    {^(u_residual_unit\.(z_[iq]|rho_out)\[|u_chn_b[01]\.u_macro$)} \
    {^(u_residual_unit\.(low_part_[iq]|high_part_[iq]|rho_w)\[|u_chn_b[01]\.read_data\[)} \
  12 "w and rho broadcast registers" \
    {^(u_residual_unit\.(low_part_[iq]|high_part_[iq]|rho_w)\[|u_chn_b[01]\.read_data\[)} \
    {^(bp_w_[iq]|bp_rho|bp_h)\[} \
  13 "tile input registers" \
    {^(bp_w_[iq]|bp_rho|bp_h)\[} \
    "^${tile}(bp_w_i_q|bp_w_q_q|bp_rho_q|bp_h_q)\\\[" \
  14 "A and G products" \
    "^${tile}(bp_w_i_q|bp_w_q_q|bp_rho_q|bp_h_q)\\\[" \
    "^${tile}u_bp_mult\\.(product_(ii|qq|iq|qi|rho)|energy)\\\[" \
  15 "product registers" \
    "^${tile}u_bp_mult\\." \
    "^${tile}term_" \
  16 "accumulate" \
    "^${tile}term_" \
    "^${tile}sum_\[iqg\]\\\[" \
]
if {[info exists ::env(STAGES)] && $::env(STAGES) ne ""} {
  source $::env(STAGES)
}
foreach {stage title from to} $stages {
  section "residual path" [format "stage %2d %s" $stage $title] -from [group $from] -to [data_pins [group $to]]
}

set paths [open $out/flat_timing_paths.rpt w]
dict for {key item} $worst_ends {
  lassign $item slack title text
  puts $paths "Worst $key: $title"
  puts $paths $text
}

# Clock arrivals of each tile's worst loop path, and the path itself
set tile_wire {}
line ""
line "Accumulator loops, clock arrival from the clock edge (tile pin estimated)"
line [format "%-14s %-5s %-3s %11s %11s %11s %11s %9s" path check "" "launch pin" "launch flop" "capture pin" "capture flop" slack]
dict for {title by_check} $loop_ends {
  dict for {name by_corner} $by_check {
    dict for {corner item} $by_corner {
      lassign $item slack startpoint endpoint text
      set arrivals [clock_arrivals $text $startpoint $endpoint]
      set values {}
      foreach side {launch capture} {
        foreach point {pin flop} {
          lappend values [lindex [dict get $arrivals $side $point] 1]
        }
      }
      line [format "%-14s %-5s %-3s %11.1f %11.1f %11.1f %11.1f %9.1f" $title $name $corner {*}$values $slack]
      puts $paths "Accumulator $title, $name at $corner"
      foreach side {launch capture} {
        set summary {}
        foreach point {driver pin root flop} label {"top driver" "tile pin" "tile root" "flop"} {
          lassign [dict get $arrivals $side $point] pin time
          lappend summary [format "%s %s %.1f" $label $pin $time]
        }
        puts $paths "  $side clock: [join $summary {, }]"
      }
      puts $paths $text
    }
  }
}
close $paths

line ""
line "FLAT TIMING [expr {$failures ? "FAIL ($failures)" : "PASS"}]"
close $report
exit [expr {$failures ? 1 : 0}]
