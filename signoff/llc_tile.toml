# LLC tile, base revision

include = "signoff/llc_tile.limits.toml"
design = "design.json"

[files]
synth = "build/llc_tile/1_synth.v"
odb = "build/llc_tile/final.odb"
gds = "build/llc_tile/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/llc_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llc_tile_shift.sdc"]

# Macros with the project's own models, which replace the word on a write
[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["sim/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# Power workload
[power]
workload = "test=workload"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, and scan_out is tied low in the RTL"

# Faults that the project's own checks must catch
[[fault]]
patch = "tests/faults/credit_count_unreset.patch"
command = "make four-state"
says = "four_state: FAIL"

[[fault]]
name = "check_strip_rotated"
build = "openroad -exit -no_init -no_splash tests/faults/rotate_strip.tcl"
needs = ["build/llc_tile/1_synth.v", "build/llc_tile/2_floorplan.odb", "build/llc_tile/3_pdn.odb", "build/llc_tile/4_tapcell.odb", "build/llc_tile/5_global_place.odb"]
command = "make check-floorplan"
says = "FAIL macro_upright"
