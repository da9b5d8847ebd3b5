# Hand-off constraints of one mode
# The project's SDC is read on the routed tile and written back resolved, so
# that the reference pins of the port budgets and every object are named and
# the file reads without the sign-off installation.
set run $::env(RUN)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set mode $::env(VIEW_MODE)
set views $run/views
set_thread_count $::env(THREADS)

# Read the three corners
# The budgets count from the register nearest the mean clock arrival at every
# corner loaded, so the choice is made with all of them and their SPEF.
source $platform/liberty_suppressions.tcl
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    foreach family {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $family $vt $corner].lib.gz
    }
  }
  foreach master {fakeram7_256x256 fakeram7_2048x39 fakeram_256x128} {
    read_liberty -corner $corner $lib_dir/$master.lib
  }
}
read_db $run/final.odb
foreach corner $corners {
  read_spef -corner $corner $views/llc_tile_$corner.spef
}

# Read the mode's constraints as signed off, port drivers included
set ::clock_tree_built 1
read_sdc [dict get [dict create func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]

# Write them resolved
write_sdc -no_timestamp $views/llc_tile_$mode.sdc
puts "views: $mode constraints written to $views/llc_tile_$mode.sdc"
