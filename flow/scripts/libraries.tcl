set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# corner libraries
proc corner_libraries {corner} {
  global lib_dir
  set files {}
  foreach flavour {LVT RVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$release
    }
  }
  return $files
}

set macro_names {fakeram_256x128 fakeram_256x64 fakeram7_256x32}
set macro_libraries {}
foreach name $macro_names {
  lappend macro_libraries $lib_dir/$name.lib
}

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs {}
foreach name $macro_names {
  lappend macro_lefs $lef_dir/$name.lef
}

# cells kept out of mapping and repair
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}

# timing views of the hardened levels below, whose names end in _CORNER.lib
proc block_libraries {corner} {
  return [lsearch -all -inline $::env(BLOCK_LIBS) *_$corner.lib]
}

# one STA corner for each name
proc read_corners {corners} {
  global macro_libraries
  # the macros' one view is read once a corner
  suppress_message STA 1140
  define_corners {*}$corners
  foreach corner $corners {
    foreach library [concat [corner_libraries $corner] $macro_libraries [block_libraries $corner]] {
      read_liberty -corner $corner $library
    }
  }
}
