# ASAP7 kit files

set kit(dir) $::env(FLOW_HOME)/platforms/asap7
set kit(tech_lef) $kit(dir)/lef/asap7_tech_1x_201209.lef
set kit(site) asap7sc7p5t
set kit(rc) $kit(dir)/setRC.tcl
set kit(tracks) $kit(dir)/openRoad/make_tracks.tcl
set kit(adder_map) $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Corners by Liberty name
set kit(corner,slow) SS
set kit(corner,typical) TT
set kit(corner,fast) FF

# Vt flavours and their cell suffixes
set kit(suffix,LVT) L
set kit(suffix,RVT) R
set kit(suffix,SLVT) SL

proc kit_cell_lef {vt} {
  global kit
  return $kit(dir)/lef/asap7sc7p5t_28_$kit(suffix,$vt)_1x_220121a.lef
}

proc kit_gds {vt} {
  global kit
  return $kit(dir)/gds/asap7sc7p5t_28_$kit(suffix,$vt)_220121a.gds
}

# Return the Liberty files of one Vt at one corner (SS, TT or FF)
proc kit_libs {corner vt} {
  global kit
  set dir $kit(dir)/lib/NLDM
  set libs {}
  foreach group {AO OA SIMPLE} {
    lappend libs $dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
  lappend libs $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  lappend libs $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  return $libs
}

proc kit_seq_lib {corner vt} {
  global kit
  return $kit(dir)/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
