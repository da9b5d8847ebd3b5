# Static IR drop estimate
# The kit's typical corner, the macros at the specification's read power and
# the cells at a uniform toggle rate. The M7 straps, which are the block's
# supply pins, are the sources.
set run $::env(RUN)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
source $platform/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
  foreach family {AO_%s_TT_nldm_211120 INVBUF_%s_TT_nldm_220122 OA_%s_TT_nldm_211120 SIMPLE_%s_TT_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_[format $family $vt].lib.gz
  }
}
foreach master {fakeram7_256x256 fakeram7_2048x39 fakeram_256x128} {
  read_liberty $lib_dir/$master.lib
}
read_db $::env(IR_ODB)
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
estimate_parasitics -placement

# Macro power, each read every cycle
set macro_power {fakeram7_256x256 8.0e-3 fakeram7_2048x39 5.0e-3 fakeram_256x128 4.0e-3}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}

# Cell power at a toggle rate of 0.2
set_power_activity -global -activity 0.2
set_power_activity -input -activity 0.2
report_power

# Drop on each rail, fed from its M7 straps
set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type STRAPS -error_file $run/reports/ir_$net.rpt
}
