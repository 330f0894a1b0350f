# Bauru-AQE release 3.2 sign-off configuration (release 3.1 with the pixel ports mended)

include = ["signoff/aqe_rev3.limits.toml", "signoff/aqe.power.toml"]
name = "aqe_lp2"
design = "eco/lp2/design.json"

[files]
synth = "build/lp2/synth/aqe.v"
def = "build/lp2/flow/results/asap7/aqe/base/6_final.def"
gds = "build/lp2/flow/results/asap7/aqe/base/6_final.gds"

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

# Release 3.2 takes release 3.1's place in the chip's floorplan unchanged:
# a new layout inside the same outline, with every pin where release 3.1
# has it, in the same order.
[frozen]
start = "build/lp/flow/results/asap7/aqe/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "Release 3.2 is release 3.1 with the pixel ports' frame rules and pace mended, and it drops into release 3.1's place in the chip's floorplan, so its ports, their pins and order, and the outline stay as release 3.1 has them, while every cell and wire inside is laid out again."

# Workload power of the low-power stepping at the typical corner, with the
# SRAMs' assumed powers as the limits give them
[[goal]]
figure = "power_mw"
max = 88.0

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

# Release 3.2 hand-off views, committed under views/lp2/ and rebuilt by make lp2-handoff
[[rebuilt]]
committed = "views/lp2/aqe.lef"
built = "build/lp2/handoff/aqe.lef"

[[rebuilt]]
committed = "views/lp2/aqe_*.lib"
built = "build/lp2/handoff/aqe_*.lib"
