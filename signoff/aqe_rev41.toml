# Bauru-AQE release 4.1 sign-off configuration (release 3.2 on release 4.0's L)

include = ["signoff/aqe_rev3.limits.toml", "signoff/aqe_rev4.power.toml"]
name = "aqe_rev41"
design = "eco/rev41/design.json"

[files]
synth = "build/rev41/synth/aqe.v"
def = "build/rev41/flow/results/asap7/aqe/base/6_final.def"
gds = "build/rev41/flow/results/asap7/aqe/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/aqe_rev3_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aqe_shift.sdc"]

# SRAMs, with the project's own behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["sim/fakeram7_2048x39.sv"]

# Release 4.1 takes release 4.0's place in the chip unchanged: a new
# layout inside the same L, with every pin where release 4.0 has it
[frozen]
start = "build/rev4/flow/results/asap7/aqe/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "Release 4.1 is release 4.0 with the pixel ports' frame rules and pace mended, and it drops into release 4.0's place in the chip, so its ports, their pins and order, and the L stay as release 4.0 has them, while every cell and wire inside is laid out again."

# Workload power at the typical corner, with the SRAMs' assumed powers as
# the limits give them, as for release 4.0
[[goal]]
figure = "power_mw"
max = 88.0

# The bounding box of the L: at most 37,760 um2 of L with the lookahead
# block's notch of 118.26 um. The L itself is read by make rev41-outline.
[[goal]]
figure = "die_area_um2"
max = 51746.0

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "Each reset input is sampled by a two-stage reset synchronizer in every domain that it clears, on assertion and release alike. Shift mode keeps both clocks, so the entry holds there too."

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.request", "u_cfg_sync.acknowledge", "u_cfg_sync.need_set", "u_cfg_sync.status_request", "u_cfg_sync.status_acknowledge"]
reason = "Toggle request and acknowledge of the register and status transfers, and the level that asks for a register set, each a single register into a two-stage synchronizer that either domain's reset clears."

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.pub_cfg"]
reason = "The published register set is held from the request toggle until the acknowledge returns, and the core loads it only on the synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.status_hold"]
reason = "The status copy is held from the status request toggle until the acknowledge returns, and the ring loads it only on the synchronized request."

# Scan is inserted in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Flip-flops are swapped for scan flip-flops after the floorplan and stitched into 16 chains after the first global placement."

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "A chain that passes from ring_clk to clk does so through a lockup latch that opens while the launching clock is low, so the capture edge cannot race the launch."

# Release 4.1 hand-off views, committed under views/rev41/ and rebuilt by make rev41-handoff
[[rebuilt]]
committed = "views/rev41/aqe.lef"
built = "build/rev41/handoff/aqe.lef"

[[rebuilt]]
committed = "views/rev41/aqe_*.lib"
built = "build/rev41/handoff/aqe_*.lib"
