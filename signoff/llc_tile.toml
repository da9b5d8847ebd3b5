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

# Lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_into_cfg_clk", "scan_lockup_into_clk"]
reason = "lockup latches that the scan stitch puts where a chain passes from one clock's registers to the other's (plan, scan); transparent while the clock is low, they hold the bit for the half cycle between the two clocks' edges"

# Crossings between clk and cfg_clk (plan, clocks and register port)
[[crossing]]
scheme = "synchroniser"
from = ["cfg_acknowledge", "cfg_request"]
reason = "the four-phase handshake's request and acknowledge levels, each through a two-stage sync_cell into the other clock"

[[crossing]]
scheme = "reset"
from = ["reset_n"]
reason = "the main domain's synchronized reset, taken into cfg_clk through a two-stage sync_cell so that cfg_ack is withheld while the main domain is in reset"

[[crossing]]
scheme = "qualified"
from = ["cfg_request_write", "cfg_request_address", "cfg_request_data"]
to = ["u_cfg_registers.access_write", "u_cfg_registers.access_address", "u_cfg_registers.access_data"]
reason = "cfg_port loads the access on the cfg_clk edge that raises the request and holds it until the next access; clk captures it only in the idle state once the synchronized request is seen, two or more clk edges later"

[[crossing]]
scheme = "qualified"
from = ["cfg_acknowledge_data"]
to = ["cfg_rdata"]
reason = "cfg_registers loads the read data on the clk edge that raises the acknowledge and holds it until the next access; cfg_rdata captures it only once the synchronized acknowledge is seen, two or more cfg_clk edges later"
