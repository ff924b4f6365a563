# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Reset synchronizer flops, marked at synthesis, stay plain
set noscan {}
set file [open $level_dir/1_synth.noscan]
foreach line [split [read $file] \n] {
  if {[regexp {^[^/]+/(.+)$} $line -> name]} {
    dict set noscan [string map {\\ {}} $name] 1
  }
}
close $file

set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  error "no scan_en net in $level"
}

# OpenROAD's scan_replace fails on ASAP7, so each DFFHQN is replaced in odb
# by the SDFH of the same drive, under its own name and on its own nets
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $noscan [string map {\\ {}} $name]]} {
    incr kept
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_en
  incr swapped
}
puts "Scan: $swapped flops swapped, $kept kept plain"
if {[dict size $noscan] != $kept} {
  error "[dict size $noscan] flops are marked for no scan, $kept were found"
}
