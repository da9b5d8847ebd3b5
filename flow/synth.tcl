# Synthesis
yosys -import
package require json

set run $::env(RUN)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set design [json::json2dict [read [open $::env(DESIGN_JSON)]]]
set top [dict get $design top]

# Libraries at the slow corner
set sequential $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set combinational {}
foreach vt {LVT RVT} {
  foreach family {AO_%s_SS_nldm_211120 INVBUF_%s_SS_nldm_220122 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120} {
    lappend combinational $lib_dir/asap7sc7p5t_[format $family $vt].lib.gz
  }
}
set macros {}
foreach name {fakeram7_256x256 fakeram7_2048x39 fakeram_256x128} {
  lappend macros $lib_dir/$name.lib
}

# Read cells as black boxes
foreach lib [concat [list $sequential] $combinational $macros] {
  read_liberty -lib $lib
}

# Read the RTL
set files {}
foreach file [dict get $design files] {
  lappend files $file
}
set include_args {}
foreach folder [dict get $design inc] {
  lappend include_args -I $folder
}
read_slang {*}$include_args {*}$files --top $top
hierarchy -check -top $top

# Elaborate and optimize flat
yosys proc
flatten
opt_expr
opt_clean
opt -nodffe -nosdff
opt
wreduce
peepopt
opt_clean
alumacc
share
opt

# Keep state encodings and memory words as written, so that every flop takes
# the name and bit of its RTL register. FSM recoding and port widening would
# renumber them, and the sign-off RTL comparison pairs flops by name.
memory -nomap -nowiden
opt_clean
synth -top $top -noabc -run fine:check
opt_clean -purge

# Name flops after their outputs, for equivalence
splitnets
yosys rename -wire {t:$_*DFF*}
opt_clean -purge

# Map flops, none to DFFHQx4 since it has no scan twin
set cell_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
set dont_use_args {}
foreach pattern $cell_dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $sequential {*}$dont_use_args
opt_clean -purge

# Map logic for delay without buffer insertion, so the netlist stays near its logic size
set liberty_args {}
foreach lib $combinational {
  lappend liberty_args -liberty $lib
}
set abc_script "+strash;&get,-n;&fraig,-x;&put;scorr;dc2;dretime;strash;&get,-n;&dch,-f;&nf,{D};&put;upsize,{D};dnsize,{D};stime,-p"
abc -D 1000 {*}$liberty_args {*}$dont_use_args -script $abc_script
opt_clean -purge

# Tie constants and buffer feedthroughs
setundef -zero
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge

# Report and write
check
set stat_args {}
foreach lib [concat [list $sequential] $combinational $macros] {
  lappend stat_args -liberty $lib
}
tee -o $run/reports/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $run/1_synth.v
