# ASAP7 kit views

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $::env(LIB_DIR)

# Flavours: LVT gives flops and clock buffers, SLVT the critical logic
set flavours {L SL}

# Macros behind the wrappers
set macro_masters {fakeregfile_128x64 fakeram7_64x256 fakeram_256x64}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour $flavours {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $platform_dir/lib/NLDM/$master.lib
}

# Standard cell Liberty of one process corner (SS, TT or FF)
proc cell_libs {process {flavours {L SL}}} {
  set files {}
  foreach flavour $flavours {
    set vt ${flavour}VT
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files [glob $::lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib]
    }
    lappend files [glob $::lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_*.lib]
  }
  return $files
}

# Cells kept out of synthesis and repair
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set min_buffer {BUFx2_ASAP7_75t_L A Y}
set tap_cell TAPCELL_ASAP7_75t_L
set site asap7sc7p5t

# Scan twins of the plain flops
set scan_twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
