# Top floorplan: tiles, spine macros, pins, keep-outs and taps

source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/outline.tcl

read_physical_views
read_libraries {ss}
read_verilog $level_dir/1_synth.v
link_design speke_det

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# The macro instance of a wrapper, found by its master and its path
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

# Snaps a coordinate to a step, in microns, down or up
proc snap {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Outline
# Tiles are placed on x positions that are whole M5 tracks and sites, so
# their pins stay on the top's tracks in both orientations.
lassign [master_size det_tile] tile_width tile_height
set x_step 0.432
set y_step [expr {2 * $row_height}]
set column_pitch [expr {$tile_width + $tile_channel}]
set core_width [expr {2 * $side_margin + $tile_columns * $tile_width + ($tile_columns - 1) * $tile_channel}]
set core_height [expr {2 * $tile_height + $spine_height}]
set core_width [expr {ceil($core_width / $x_step) * $x_step}]
set core_height [expr {ceil($core_height / $y_step) * $y_step}]
set die_width [expr {$core_width + 2 * $edge_margin}]
set die_height [expr {$core_height + 2 * $edge_margin}]
set core_x [expr {$edge_margin}]
set core_y [expr {$edge_margin}]
puts [format "Block: die %.3f x %.3f um (%.2f:1), tile %.3f x %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $tile_width $tile_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set spine_bottom [expr {$core_y + $tile_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
set first_column [snap_up [expr {$core_x + $side_margin}] $x_step]

# Tiles
# Tile k of column c: u_tile_c in the north row (N), u_tile_(c+4) in the
# south row (FS), so that every tile's pin edge faces the spine.
set tile_x {}
for {set column 0} {$column < $tile_columns} {incr column} {
  set x [snap [expr {$first_column + $column * $column_pitch}] $x_step]
  lappend tile_x $x
  place_macro -macro_name u_tile_$column -location [list $x $spine_top] -orientation R0
  place_macro -macro_name u_tile_[expr {$column + $tile_columns}] -location [list $x $core_y] -orientation MX
}

# Spine macros
# Each SRAM has all pins on its west edge in R0, so MY turns them east.
lassign [master_size fakeram_256x128] row_bank_width row_bank_height
lassign [master_size fakeram7_256x32] sample_bank_width sample_bank_height
lassign [master_size fakeram7_256x34] residual_bank_width residual_bank_height
set bank_y [snap [expr {$spine_bottom + ($spine_height - $row_bank_height) / 2}] $y_step]

# Sample banks stacked at the west end, pins east
# Stacked flush, the router left a spacing error between the top pin of
# the lower bank and a wire to the upper bank's bottom pin (run 11), so
# the banks stand 4 um apart, halos touching.
set sample_gap 4.0
set x [snap_up $core_x $x_step]
set y [snap [expr {$spine_bottom + ($spine_height - 2 * $sample_bank_height - $sample_gap) / 2}] $y_step]
foreach bank {u_smp_0 u_smp_1} {
  place_macro -macro_name [[find_macro fakeram7_256x32 $bank.*] getName] -location [list $x $y] -orientation MY
  set y [snap_up [expr {$y + $sample_bank_height + $sample_gap}] $y_step]
}

# Channel copies A and B. The two banks of a copy face each other across a
# channel that holds their address and output registers and the hold
# buffers of their pins. Copy A sits at the spine under tile column 1,
# copy B under column 2, with the spine centre between them.
set copy_channel 10.0
set copy_width [expr {2 * $row_bank_width + $copy_channel}]
set copy_channels {}
foreach {copy column} {a 1 b 2} {
  set centre [expr {[lindex $tile_x $column] + $tile_width / 2}]
  set west [snap [expr {$centre - $copy_width / 2}] $x_step]
  set east [snap [expr {$west + $row_bank_width + $copy_channel}] $x_step]
  place_macro -macro_name [[find_macro fakeram_256x128 u_chn_${copy}0.*] getName] \
    -location [list $west $bank_y] -orientation MY
  place_macro -macro_name [[find_macro fakeram_256x128 u_chn_${copy}1.*] getName] \
    -location [list $east $bank_y] -orientation R0
  lappend copy_channels [list [expr {$west + $row_bank_width}] $east $bank_y [expr {$bank_y + $row_bank_height}]]
}

# Residual banks at the centre of the spine, facing each other like the
# copies
set residual_width [expr {2 * $residual_bank_width + $copy_channel}]
set west [snap [expr {$core_x + $core_width / 2 - $residual_width / 2}] $x_step]
set east [snap [expr {$west + $residual_bank_width + $copy_channel}] $x_step]
set y [snap [expr {$spine_bottom + ($spine_height - $residual_bank_height) / 2}] $y_step]
place_macro -macro_name [[find_macro fakeram7_256x34 u_res_0.*] getName] -location [list $west $y] -orientation MY
place_macro -macro_name [[find_macro fakeram7_256x34 u_res_1.*] getName] -location [list $east $y] -orientation R0
lappend copy_channels [list [expr {$west + $residual_bank_width}] $east $y [expr {$y + $residual_bank_height}]]

# Every macro is fixed, and each SRAM gets a 2 um halo, which the rows
# below respect too
set halo [expr {round(2.0 * $dbu)}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $sram_masters} {
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Keep-outs
# Rows stop 2 um short of every macro. The channels between tiles are plain
# routing channels, so their rows go. Global placement keeps out of the
# channels between facing SRAMs, which leaves room for the pins' routes,
# while repair and hold buffers may still go there. A partial blockage
# would serve better, but check_placement rejects the taps under it.
cut_rows -halo_width_x 2 -halo_width_y 2
set channels {}
for {set column 1} {$column < $tile_columns} {incr column} {
  set west [expr {round(([lindex $tile_x [expr {$column - 1}]] + $tile_width) * $dbu)}]
  set east [expr {round([lindex $tile_x $column] * $dbu)}]
  lappend channels [list $west $east]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set in_spine [expr {[$box yMin] >= round($spine_bottom * $dbu) && [$box yMax] <= round($spine_top * $dbu)}]
  foreach channel $channels {
    lassign $channel west east
    if {!$in_spine && [$box xMin] >= $west && [$box xMax] <= $east} {
      odb::dbRow_destroy $row
      break
    }
  }
}
foreach channel $copy_channels {
  lassign $channel west east bottom top
  create_blockage -region [list $west $bottom $east $top] -soft
}

# The side margins beside the tiles carry the clock trunk and the port
# buffers. Kept free in global placement, they no longer draw spine logic
# towards the pins at the corners, which strung one counter over 250 um.
set last_column_end [expr {[lindex $tile_x end] + $tile_width}]
set core_top [expr {$core_y + $core_height}]
set core_east [expr {$core_x + $core_width}]
foreach {west east} [list $core_x $first_column $last_column_end $core_east] {
  create_blockage -region [list $west $core_y $east $spine_bottom] -soft
  create_blockage -region [list $west $spine_top $east $core_top] -soft
}

# Pins
# Samples and the upstream link enter on the west edge, channel rows on the
# north, the downstream link leaves on the east, and AHB-Lite, scan,
# resets and hclk use the south edge. clk sits at the southwest corner, at
# the foot of the trunk's climb up the west margin.
set groups {west {smp_* up_*} east {dn_*} north {chn_*} south {ahb_* scan_* rst_n hresetn hclk}}
set sides {west left east right north top south bottom}
set spine_range [format "%.3f-%.3f" $spine_bottom $spine_top]
set tile_range [format "%.3f-%.3f" [lindex $tile_x 0] [expr {[lindex $tile_x end] + $tile_width}]]
set regions [dict create west $spine_range east $spine_range north $tile_range south $tile_range]

set assigned {}
dict for {side patterns} $groups {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  set_io_pin_constraint -region [dict get $sides $side]:[dict get $regions $side] -pin_names $names
  lappend assigned {*}$names
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name ni $assigned && $name ne "clk" && [$bterm getSigType] ni {POWER GROUND}} {
    error "port $name has no edge"
  }
}

set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $core_x $first_column] -pin_names clk

# A rough placement without the pins lets each pin land near its logic.
# The cells are unplaced again afterwards.
global_placement -skip_io -density 0.6
place_pins -hor_layers M6 -ver_layers M7 -min_distance 2 -min_distance_in_tracks
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    $inst setPlacementStatus NONE
  }
}

# Taps at the kit's distance
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master

report_design_area
save_stage 2_1_floorplan
