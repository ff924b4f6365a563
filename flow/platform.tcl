# ASAP7 views used by every stage

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef

# LVT is the base flavour; SLVT is allowed where timing needs it
set vt_flavours {L SL}
set vt_names {L LVT SL SLVT}

set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

set sram_masters {fakeram_256x128 fakeram7_256x32 fakeram7_256x34}
set sram_lefs {}
set sram_libs {}
foreach master $sram_masters {
  lappend sram_lefs $platform_dir/lef/$master.lef
  lappend sram_libs $lib_dir/$master.lib
}

proc cell_libs {corner {flavours {}}} {
  global lib_dir vt_flavours vt_names
  if {$flavours eq {}} {
    set flavours $vt_flavours
  }
  set suffix [string toupper $corner]
  set libs {}
  foreach vt $flavours {
    set name [dict get $vt_names $vt]
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend libs $lib_dir/asap7sc7p5t_${group}_${name}_${suffix}_nldm_$release.lib.gz
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${name}_${suffix}_nldm_220123.lib
  }
  return $libs
}

# DFFHQx4 has no scan twin, and the x1p/xp cells crowd the pins
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

set tap_master TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set site asap7sc7p5t
set row_height 0.27
