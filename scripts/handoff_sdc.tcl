# Stand-alone constraints of a routed level for integration, one mode and one corner a session

source $::env(FLOW_DIR)/open.tcl

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
set sdc_in $::env(SDC_IN)
set sdc_out $::env(SDC_OUT)
regexp {_([a-z]+)\.sdc$} $sdc_in -> mode

read_libraries [list $corner]
read_db $level_dir/6_final.odb

# Session as in the views: the port budgets find the register at the
# routed tree's mean arrival once the SPEF is in
set ::clock_tree_built 1
read_sdc -mode $mode $sdc_in
define_scene $corner -mode $mode -liberty [corner_libs $corner]
set_propagated_clock [all_clocks]
read_spef $level_dir/6_final.spef
read_sdc -mode $mode $sdc_in

# Worst setup and hold of each clock's endpoints
proc clock_worst_slack {clock side} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -to [get_clocks $clock] -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc names {objects} {
  set names {}
  foreach object $objects {
    lappend names [get_full_name $object]
  }
  return $names
}

foreach clock [lsort [names [all_clocks]]] {
  puts [format "Flow constraints, %s at %s: %s setup %s hold %s" $mode $corner $clock \
    [clock_worst_slack $clock max] [clock_worst_slack $clock min]]
}

# Clock arrival at a reference pin, the one that OpenSTA adds to a port
# delay: the late arrival for a maximum delay, the early one for a minimum.
# It is measured as the SDC's own helper measures it.
proc reference_arrival {pin clock side} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  foreach {key time} [::clock_arrival::edges $vertex rise $side] {
    lassign $key name scene edge
    if {$name eq $clock && $edge eq "rise"} {
      return [sta::time_sta_ui $time]
    }
  }
  error "no rising $clock arrival at [get_full_name $pin]"
}

# Objects as the queries that find them again
proc port_patterns {ports} {
  set names [lsort -dictionary [names $ports]]
  set patterns {}
  set seen {}
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
      if {$bus in $seen} {
        continue
      }
      lappend seen $bus
      set bits [lsearch -all -inline -glob $names "$bus\\\[*\\\]"]
      if {[llength $bits] == [llength [get_ports -quiet "$bus\[*\]"]]} {
        lappend patterns "$bus\[*\]"
        continue
      }
      lappend patterns {*}$bits
    } else {
      lappend patterns $name
    }
  }
  return $patterns
}

# A long list goes over several lines, eight names a line
proc query {command names} {
  if {[llength $names] == 1 && [list [lindex $names 0]] eq [lindex $names 0]} {
    return "\[$command [lindex $names 0]\]"
  }
  if {[llength $names] <= 8} {
    return "\[$command {[join $names]}\]"
  }
  set lines {}
  for {set i 0} {$i < [llength $names]} {incr i 8} {
    lappend lines "  [join [lrange $names $i [expr {$i + 7}]]]"
  }
  return "\[$command {\n[join $lines \n]\n}\]"
}

proc render_objects {objects} {
  regexp {_p_(\w+)$} [lindex $objects 0] -> type
  switch $type {
    Port {
      set text [query get_ports [port_patterns $objects]]
    }
    Clock {
      set text [query get_clocks [lsort [names $objects]]]
    }
    Pin {
      set text [query get_pins [lsort [names $objects]]]
    }
    Instance {
      set text [query get_cells [lsort [names $objects]]]
    }
    Net {
      set text [query get_nets [lsort [names $objects]]]
    }
    LibertyCell {
      set cells {}
      foreach cell $objects {
        lappend cells "*/[$cell name]"
      }
      set text [query get_lib_cells [lsort -unique $cells]]
    }
    default {
      error "no query for objects of type $type"
    }
  }
  # The query must find exactly the objects that the flow's SDC named
  set found [lsort [uplevel #0 [list subst $text]]]
  if {$found ne [lsort $objects]} {
    error "$text finds [llength $found] objects, not the [llength $objects] of the flow's SDC"
  }
  return $text
}

proc is_objects {word} {
  expr {[llength $word] > 0 && [lsearch -not -regexp $word {^_[0-9a-f]+_p_\w+$}] < 0}
}

# Port delay with its reference pin replaced by the arrival there: added to
# an input delay, taken from an output delay
set references {}
proc port_delay {command words} {
  global references
  set pin ""
  set clock ""
  set side ""
  set options {}
  set positional {}
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    switch -- $word {
      -reference_pin {
        incr i
        set pin [lindex $words $i]
      }
      -clock {
        incr i
        set clock [lindex $words $i]
        if {[is_objects $clock]} {
          set clock [get_full_name $clock]
        }
        lappend options -clock $clock
      }
      -max - -min {
        set side [string range $word 1 end]
        lappend options $word
      }
      default {
        if {[string match -* $word]} {
          lappend options $word
        } else {
          lappend positional $word
        }
      }
    }
  }
  if {[llength $positional] != 2} {
    error "$command with [llength $positional] positional arguments"
  }
  lassign $positional delay ports
  if {$pin ne ""} {
    if {$side eq ""} {
      error "$command with a reference pin and neither -max nor -min"
    }
    set arrival [reference_arrival $pin $clock $side]
    dict set references $clock [get_full_name $pin] $side $arrival
    set delay [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
    set delay [format %.3f $delay]
  }
  return [list "$command [join $options] $delay" $ports]
}

proc render {command words} {
  set text $command
  foreach word $words {
    if {[is_objects $word]} {
      append text " " [render_objects $word]
    } else {
      append text " " [list $word]
    }
  }
  return $text
}

# Constraint commands record their arguments as evaluated and change nothing
set recorded {}
set constraint_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_groups set_clock_sense
  set_timing_derate set_case_analysis set_logic_zero set_logic_one set_logic_dc
  set_driving_cell set_drive set_input_transition set_load set_fanout_load
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
  set_multicycle_path set_disable_timing group_path set_max_transition
  set_max_capacitance set_max_fanout set_sense set_data_check
  set_clock_gating_check set_ideal_network set_ideal_latency
  set_operating_conditions set_wire_load_model set_wire_load_mode
}
foreach command $constraint_commands {
  if {[info commands ::$command] ne ""} {
    rename ::$command {}
  }
  proc ::$command {args} [format {lappend ::recorded [list %s $args]} $command]
}
foreach command [info commands ::unset_*] {
  rename $command {}
  proc $command {args} [format {error "%s in the SDC: a stand-alone copy can't follow it"} [string trimleft $command :]]
}

# The flow's SDC statement by statement. Comments and blank lines go out
# ahead of the next constraint. Procs, sourced files and variables are
# evaluated and leave nothing behind, nor do the comments just above a proc
# or a source.
set file [open $sdc_in]
set lines [split [read -nonewline $file] \n]
close $file

set body {}
set waiting {}
set statement ""
foreach line $lines {
  if {$statement eq "" && ([string trim $line] eq "" || [string match #* [string trim $line]])} {
    lappend waiting $line
    continue
  }
  append statement $line \n
  if {![info complete $statement]} {
    continue
  }
  regexp {^\s*(\S+)} $statement -> first
  switch -- $first {
    proc - source {
      uplevel #0 $statement
      set waiting {}
      if {$first eq "source"} {
        lappend body @references
      }
    }
    set {
      uplevel #0 $statement
    }
    default {
      set recorded {}
      uplevel #0 $statement
      # One line for each kind of port delay of the statement, with the
      # ports of every iteration
      set order {}
      set merged {}
      foreach entry $recorded {
        lassign $entry command words
        if {$command in {set_input_delay set_output_delay}} {
          lassign [port_delay $command $words] head ports
          render_objects $ports
        } else {
          set head [render $command $words]
          set ports {}
        }
        if {![dict exists $merged $head]} {
          lappend order $head
          dict set merged $head {}
        }
        dict lappend merged $head {*}$ports
      }
      if {[llength $order]} {
        lappend body {*}$waiting
        set waiting {}
      }
      foreach head $order {
        set ports [dict get $merged $head]
        if {[llength $ports]} {
          lappend body "$head [render_objects $ports]"
        } else {
          lappend body $head
        }
      }
    }
  }
  set statement ""
}
if {$statement ne ""} {
  error "$sdc_in ends inside a statement"
}
lappend body {*}$waiting

# The arrivals that replace the reference pins
set notes [list "" \
  "# The clocks are propagated through the routed tree. Port delays count from" \
  "# each clock's mean arrival at the registers, measured at $corner at the" \
  "# register nearest that mean (times in ps). An input delay adds the late" \
  "# arrival to its maximum and the early one to its minimum, and an output" \
  "# delay subtracts them."]
foreach clock [lsort [dict keys $references]] {
  set pins [dict get $references $clock]
  dict for {pin sides} $pins {
    lappend notes [format "#   %-5s %-45s early %8.3f  late %8.3f" $clock $pin \
      [dict get $sides min] [dict get $sides max]]
  }
}
lappend notes "set_propagated_clock \[all_clocks\]" ""

set output [list "# Written by scripts/handoff_sdc.tcl from $sdc_in on $level_dir/6_final.odb and its SPEF at $corner"]
set lines {}
foreach line $body {
  if {$line eq "@references"} {
    lappend lines {*}$notes
  } else {
    lappend lines $line
  }
}
# one blank line between groups
set blank 1
foreach line $lines {
  set empty [expr {[string trim $line] eq ""}]
  if {!($empty && $blank)} {
    lappend output $line
  }
  set blank $empty
}
while {[string trim [lindex $output end]] eq ""} {
  set output [lrange $output 0 end-1]
}

if {![dict size $references] && [lsearch $body @references] >= 0} {
  error "the SDC sources its helpers but no port delay has a reference pin"
}
set file [open $sdc_out w]
puts $file [join $output \n]
close $file
puts "Wrote $sdc_out: [llength $output] lines, [dict size $references] clocks with port budgets"
