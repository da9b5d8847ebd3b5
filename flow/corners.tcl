# ASAP7 timing views at the slow and fast corners
set run $::env(RUN)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set macro_masters {fakeram7_256x256 fakeram7_2048x39 fakeram_256x128}
set_thread_count $::env(THREADS)

# Quiet the kit's known Liberty warning
source $platform/liberty_suppressions.tcl

# Read both corners, sequential RVT first so that units are ps and fF
# Setup is signed off at SS and hold at FF, so repair after the tree must see
# both. The macros have one typical view, which serves both corners.
define_corners ss ff
foreach {corner name} {ss SS ff FF} {
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${name}_nldm_220123.lib
    foreach family {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $family $vt $name].lib.gz
    }
  }
  foreach master $macro_masters {
    read_liberty -corner $corner $lib_dir/$master.lib
  }
}

# Cells that repair must not pick, as in the single-corner stages
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL ICG* TIE*}

# Delay cells that only hold repair may pick
# One HB4xp67 stands for several BUFx2 on a hold path. On the clock-tree
# database they fixed hold with 3,197 cells where BUFx2 needed 5,466, and
# left 36 ps instead of 568 ps of hold TNS at the same area.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Repair hold with scan_en free and the input port nets held
# A hold buffer on an input port's own net delays every path from that port.
# On a link input it also delayed the route computation: a HB4xp67 chosen at
# FF took 220 ps at SS there, and setup after the tree fell to -115.8 ps.
# With the port nets held, the buffer goes on the branch that misses hold.
proc repair_hold {margin} {
  global hold_cells
  set port_nets [get_nets -quiet [lmap port [all_inputs -no_clocks] {get_full_name $port}]]
  set_dont_touch $port_nets
  unset_case_analysis [get_ports scan_en]
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $hold_cells
  set_case_analysis 0 [get_ports scan_en]
  unset_dont_touch $port_nets
}
