# Session set-up shared by the OpenROAD stages

source $::env(FLOW_DIR)/platform.tcl

set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set_thread_count $::env(THREADS)

# The kit's Liberty has output-port timing groups that STA warns about
suppress_message STA 1212

proc read_physical_views {} {
  global tech_lef cell_lefs sram_lefs level
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $sram_lefs] {
    read_lef $lef
  }
  if {$level ne "det_tile"} {
    read_lef $::env(TILE_VIEWS)/det_tile.lef
  }
}

proc corner_libs {corner} {
  global sram_libs level
  set libs [concat [cell_libs $corner] $sram_libs]
  if {$level ne "det_tile"} {
    lappend libs $::env(TILE_VIEWS)/det_tile_$corner.lib
  }
  return $libs
}

proc read_libraries {corners} {
  set seen {}
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      if {$lib ni $seen} {
        read_liberty $lib
        lappend seen $lib
      }
    }
  }
}

# One scene for each corner in the functional mode. The SRAMs have a
# single typical view, which serves every scene.
proc read_constraints {sdc corners} {
  global platform_dir
  read_sdc -mode func $sdc
  foreach corner $corners {
    define_scene $corner -mode func -liberty [corner_libs $corner]
  }
  source $platform_dir/setRC.tcl
  # The platform's clock wire estimate is for M1 and M2; the tree runs on M5
  set_wire_rc -clock -layer M5
}

proc open_stage {checkpoint {corners {ss ff}}} {
  global level
  read_libraries $corners
  read_db $checkpoint
  read_constraints $::env(SDC_FUNC) $corners
  # The tile routes on M1 to M5, the top on M1 to M7
  set top_layer [dict get {det_tile M5 speke_det M7} $level]
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
}

proc save_stage {name} {
  global level_dir
  write_db $level_dir/$name.odb.tmp
  file rename -force $level_dir/$name.odb.tmp $level_dir/$name.odb
}
