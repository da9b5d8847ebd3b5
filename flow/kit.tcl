# ASAP7 timing views for the OpenROAD stages
set run $::env(RUN)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set macro_masters {fakeram7_256x256 fakeram7_2048x39 fakeram_256x128}
set_thread_count $::env(THREADS)

# Quiet the kit's known Liberty warning
source $platform/liberty_suppressions.tcl

# Read timing at the slow corner, sequential RVT first so that units are ps and fF
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach family {AO_%s_SS_nldm_211120 INVBUF_%s_SS_nldm_220122 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_[format $family $vt].lib.gz
  }
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}

# Cells that repair must not pick: those that crowd the pins, flops without a
# scan twin, scan flops of a Vt other than RVT, and the clock gates and ties
# that the RTL and the flow place on purpose
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL ICG* TIE*}
