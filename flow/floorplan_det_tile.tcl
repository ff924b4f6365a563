# User tile floorplan: outline, pins and taps

source $::env(FLOW_DIR)/open.tcl

read_physical_views
read_libraries {ss}
read_verilog $level_dir/1_synth.v
link_design det_tile

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline
# The core is the specification's outline (Outline from the routed tile):
# the routed tile's cells at 58% need at most 80.95 x 78.29 um, with a
# 1.08 um edge all round. Widths step by 0.432 um, a whole number of
# sites and of M5 tracks, and heights by two rows, so both are rounded
# down to stay inside the outline.
source $::env(FLOW_DIR)/outline.tcl
set margin $edge_margin
set x_step 0.432
set y_step [expr {2 * $row_height}]
set core_width [expr {floor($tile_core_width / $x_step + 1e-6) * $x_step}]
set core_height [expr {floor($tile_core_height / $y_step + 1e-6) * $y_step}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "Tile: synthesized cell area %.1f um2 (%.1f%% of the core), core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area [expr {100.0 * $cell_area / $core_width / $core_height}] $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Pins
# Every pin is on the south edge, which faces the spine in both rows. From
# west to east: the forward row and its products, then clock, reset,
# configuration and scan, then the back-projection inputs, then the prior
# and message ports.
set pin_groups {
  {ctl_valid ctl_slot ctl_row ctl_iter ctl_parity fwd_h fwd_p_i fwd_p_q fwd_q}
  {cfg_mod rst_n clk scan_en scan_in scan_out}
  {bp_valid bp_slot bp_row bp_iter bp_parity bp_h bp_w_i bp_w_q bp_rho}
  {pri_valid pri_slot pri_parity pri_data msg_rd msg_slot msg_parity msg_data msg_done msg_done_slot msg_done_parity}
}

set ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ni {POWER GROUND}} {
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit
    dict lappend ports $base [list $name [expr {$bit eq "" ? 0 : $bit}]]
  }
}

set ordered {}
foreach group $pin_groups {
  set names {}
  foreach base $group {
    if {![dict exists $ports $base]} {
      error "det_tile has no port $base"
    }
    foreach bit [lsort -integer -index 1 [dict get $ports $base]] {
      lappend names [lindex $bit 0]
    }
    dict unset ports $base
  }
  lappend ordered $names
}
if {[dict size $ports] > 0} {
  error "ports without a place on the edge: [dict keys $ports]"
}

# Pins sit on M5 tracks at an even pitch, with one empty slot between groups
set track_pitch 0.048
set track_offset 0.012
set pin_count [llength [concat {*}$ordered]]
set slots [expr {$pin_count + [llength $ordered] - 1}]
set first_track [expr {int(ceil(($margin + 1.0 - $track_offset) / $track_pitch))}]
set last_track [expr {int(floor(($margin + $core_width - 1.0 - $track_offset) / $track_pitch))}]
set step [expr {($last_track - $first_track) / ($slots - 1)}]
if {$step < 2} {
  error "$pin_count pins do not fit on the south edge"
}
set track [expr {$first_track + ($last_track - $first_track - $step * ($slots - 1)) / 2}]
foreach names $ordered {
  foreach name $names {
    set x [expr {$track_offset + $track * $track_pitch}]
    place_pin -pin_name $name -layer M5 -location [list $x 0.048] -pin_size {0.024 0.096} -placed_status
    incr track $step
  }
  incr track $step
}

# Taps at the kit's distance
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master

report_design_area
save_stage 2_1_floorplan
