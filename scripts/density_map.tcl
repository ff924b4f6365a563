# Cell density map of a placed or routed level, for reading where the
# placer left the core empty. Prints, for a grid of bins over the core,
# the share of each bin's area that standard cells cover (fill, decap,
# tap and end-cap cells left out), north row first, and a summary.
#
#   ODB=build/det_tile/6_final.odb BINS=8 \
#     openroad -no_init -no_splash -exit scripts/density_map.tcl
#
# A report, not a check: it fails only when it cannot read its input.

set odb $::env(ODB)
set bins [expr {[info exists ::env(BINS)] ? $::env(BINS) : 8}]
if {![file exists $odb]} {
  puts stderr "density_map: no database $odb"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts stderr "density_map: $odb holds no block"
  exit 1
}
set core [$block getCoreArea]
set x0 [$core xMin]
set y0 [$core yMin]
set width [expr {double([$core xMax] - $x0) / $bins}]
set height [expr {double([$core yMax] - $y0) / $bins}]
set dbu [$block getDbUnitsPerMicron]

for {set i 0} {$i < $bins * $bins} {incr i} {
  set covered($i) 0.0
}
set counted 0
set area_total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad]} {
    continue
  }
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $name] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  set box [$inst getBBox]
  set bx0 [$box xMin]
  set by0 [$box yMin]
  set bx1 [$box xMax]
  set by1 [$box yMax]
  incr counted
  set area_total [expr {$area_total + double($bx1 - $bx0) * ($by1 - $by0)}]
  # Share the cell's area among the bins that it overlaps
  set c0 [expr {max(0, int(($bx0 - $x0) / $width))}]
  set c1 [expr {min($bins - 1, int(($bx1 - 1 - $x0) / $width))}]
  set r0 [expr {max(0, int(($by0 - $y0) / $height))}]
  set r1 [expr {min($bins - 1, int(($by1 - 1 - $y0) / $height))}]
  for {set r $r0} {$r <= $r1} {incr r} {
    set ylo [expr {max($by0, $y0 + $r * $height)}]
    set yhi [expr {min($by1, $y0 + ($r + 1) * $height)}]
    for {set c $c0} {$c <= $c1} {incr c} {
      set xlo [expr {max($bx0, $x0 + $c * $width)}]
      set xhi [expr {min($bx1, $x0 + ($c + 1) * $width)}]
      if {$xhi > $xlo && $yhi > $ylo} {
        set i [expr {$r * $bins + $c}]
        set covered($i) [expr {$covered($i) + ($xhi - $xlo) * ($yhi - $ylo)}]
      }
    }
  }
}
if {$counted == 0} {
  puts stderr "density_map: no standard cells in $odb"
  exit 1
}

set bin_area [expr {$width * $height}]
puts [format "density_map: %s, %d cells, %.1f um2 of cells on a core of %.3f x %.3f um, bins of %.2f x %.2f um" \
  $odb $counted [expr {$area_total / $dbu / $dbu}] \
  [expr {double([$core xMax] - $x0) / $dbu}] [expr {double([$core yMax] - $y0) / $dbu}] \
  [expr {$width / $dbu}] [expr {$height / $dbu}]]
puts "cell density per bin in percent, north row first, west column first"
set shares {}
for {set r [expr {$bins - 1}]} {$r >= 0} {incr r -1} {
  set line [format "%3d |" $r]
  for {set c 0} {$c < $bins} {incr c} {
    set share [expr {100.0 * $covered([expr {$r * $bins + $c}]) / $bin_area}]
    lappend shares $share
    append line [format " %5.1f" $share]
  }
  puts $line
}
set sorted [lsort -real $shares]
set empty 0
set full 0
foreach share $shares {
  if {$share < 20.0} {incr empty}
  if {$share > 70.0} {incr full}
}
puts [format "bins under 20%%: %d of %d; over 70%%: %d; lowest %.1f%%, median %.1f%%, highest %.1f%%" \
  $empty [llength $shares] $full [lindex $sorted 0] \
  [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted end]]
