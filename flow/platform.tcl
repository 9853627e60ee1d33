set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set rc_script $platform_dir/setRC.tcl
set track_script $platform_dir/openRoad/make_tracks.tcl
set adder_lookahead $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

proc vt_tag {flavour} {
  return [string map {SLVT SL LVT L RVT R} $flavour]
}

proc cell_lefs {flavours} {
  global platform_dir
  set files {}
  foreach flavour $flavours {
    lappend files $platform_dir/lef/asap7sc7p5t_28_[vt_tag $flavour]_1x_220121a.lef
  }
  return $files
}

# corner is SS, TT or FF
proc cell_libs {flavours corner} {
  global lib_dir
  set files {}
  foreach flavour $flavours {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$release.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  }
  return $files
}

proc sequential_lib {flavour corner} {
  global lib_dir
  return $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}

# fakeram views are typical only and serve every corner
proc macro_lefs {masters} {
  global platform_dir
  set files {}
  foreach master $masters {
    lappend files $platform_dir/lef/$master.lef
  }
  return $files
}

proc macro_libs {masters} {
  global lib_dir
  set files {}
  foreach master $masters {
    lappend files $lib_dir/$master.lib
  }
  return $files
}

proc cell_name {base flavour} {
  return ${base}_ASAP7_75t_[vt_tag $flavour]
}
