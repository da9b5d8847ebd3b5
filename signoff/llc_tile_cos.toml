# LLC tile, class-of-service revision

include = "signoff/llc_tile_cos.limits.toml"
design = "build/cos/bench/design.json"

# The revision's RTL, bench and model are patched copies that make cos-bench-design writes
[files]
synth = "build/cos/llc_tile/1_synth.v"
odb = "build/cos/llc_tile/final.odb"
gds = "build/cos/llc_tile/final.gds"

# Outline, pins and macro placement of the base
[frozen]
start = "build/llc_tile/frozen_start.odb"
keep = ["outline", "pins", "pin_order", "placement"]
reason = "make cos-start writes the base's database after its pins are placed with every standard cell dropped, taps and port buffers too, so that it holds the outline, the final pins, the placed macros and the grid, and the revision's floorplan is built from it"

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

# Utilization by the plan's definition: placed cells with taps over the core less the macros
[[goal]]
figure = "plan_utilization_pct"
value = "100.0 * (utilisation_pct / 100.0 * core_area_um2 - macro_area_um2) / (core_area_um2 - macro_area_um2)"
min = 46.0
max = 50.0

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
