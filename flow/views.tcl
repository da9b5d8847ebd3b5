# Hand-off timing views of one corner and mode
# Each corner is written in an OpenROAD session of its own. With several
# corners loaded, the fast timing model takes the slow corner's clock to
# output and hides hold misses at the top.
set run $::env(RUN)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $run/views
set spef $views/llc_tile_$corner.spef
set_thread_count $::env(THREADS)
file mkdir $views

# Read the corner's Liberty
source $platform/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  foreach family {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_[format $family $vt $corner].lib.gz
  }
}
foreach master {fakeram7_256x256 fakeram7_2048x39 fakeram_256x128} {
  read_liberty $lib_dir/$master.lib
}
read_db $run/final.odb

# Read the mode's constraints without port drivers
# The top drives the tile's inputs with its own cells, and a driver in the
# SDC would be counted into every arc of the model.
set ::clock_tree_built 1
set ::timing_model_view 1
read_sdc [dict get [dict create func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
if {$mode eq "shift"} {
  source [file dirname [info script]]/shift_gates.tcl
}
source $platform/setRC.tcl

# Extract the routed wires once a corner
# The functional session extracts, and the shift session of the same corner
# reads its SPEF, so the functional mode must be written first.
if {$mode eq "func"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}

# Read the extracted wires back into the timer
# Extraction fills the database only, and a model written without this
# step sees no wire at all (cfg_clk insertion 71 ps instead of 144 ps at SS).
read_spef $spef

# Write the timing model without derates
# The model carries nominal timing, and the top applies its own derates to
# it. write_timing_model leaves the SDC's derates out of the setup and hold
# figures but keeps part of them in the clock to output, so they are removed
# first.
unset_timing_derate
set name llc_tile_${mode}_[string tolower $corner]
write_timing_model -library_name $name -cell_name llc_tile $views/$name.lib

# Copy the netlist and the GDS once
if {$corner eq "SS" && $mode eq "func"} {
  file copy -force $run/final.v $views/llc_tile.v
  file copy -force $run/final.gds $views/llc_tile.gds
}
puts "views: $mode mode at $corner written to $views"
