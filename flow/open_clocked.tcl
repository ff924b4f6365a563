# Session set-up for the stages after the clock tree

source $::env(FLOW_DIR)/open.tcl

# The SDC measures port budgets from the tree's mean arrival once this is set
set ::clock_tree_built 1

# The SDC is read again once the tree has parasitics, since only then can
# the port budgets find the register at the mean arrival. OpenSTA drops
# those reference pins with a second mode loaded, so the flow times the
# functional mode alone, with scan_en left free, so that hold repair sees
# the chains too.
proc open_clocked_stage {checkpoint {corners {ss ff}}} {
  open_stage $checkpoint $corners
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  read_sdc -mode func $::env(SDC_FUNC)
  unset_case_analysis [get_ports scan_en]
}

# Extraction, written and read back
# extract_parasitics annotates nothing into the timer in this build, so
# every net kept its earlier estimate (on the top of run 11 a 38.6 fF net
# kept 9.8 fF, 240 ps of setup), while the SPEF that it writes holds the
# whole extraction. The flow times what sign-off reads.
#
# The port budgets are then read again, so that they count from the
# register that sign-off puts at the mean on the extracted wires. Chosen on
# the placement estimates, the reference register of the top's clk lay 15
# ps earlier, and the flow read chn_valid's input path at +9.1 ps where
# sign-off read -6.2 ps (run 21a); read again, the flow read -6.0 ps.
proc extract_stage {name} {
  global level_dir platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $level_dir/$name.spef
  read_spef $level_dir/$name.spef
  read_sdc -mode func $::env(SDC_FUNC)
  unset_case_analysis [get_ports scan_en]
}

# Setup and hold figures of every scene, and the tree, into one report
proc report_stage {name} {
  global level_dir
  set reports $level_dir/reports
  report_checks -path_delay max -scenes ss -group_path_count 20 -fields {fanout capacitance slew} > $reports/${name}_setup.txt
  report_checks -path_delay min -scenes {ss ff} -group_path_count 20 > $reports/${name}_hold.txt
  report_clock_skew -setup -scenes ss > $reports/${name}_skew.txt
  report_clock_skew -hold -scenes ff >> $reports/${name}_skew.txt
  foreach scene {ss ff} {
    puts [format "%-9s setup WNS %8.1f   hold WNS %8.1f" $scene \
      [scene_slack $scene max] [scene_slack $scene min]]
  }
  report_tns -max
  report_design_area
}

proc scene_slack {scene side} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
