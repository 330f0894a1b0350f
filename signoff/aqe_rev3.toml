# Bauru-AQE release 3.0 sign-off configuration (1.5 GHz speed grade)

include = ["signoff/aqe_rev3.limits.toml", "signoff/aqe.power.toml"]
name = "aqe_rev3"
design = "eco/rev3/design.json"

[files]
synth = "build/rev3/synth/aqe.v"
def = "build/rev3/flow/results/asap7/aqe/base/6_final.def"
gds = "build/rev3/flow/results/asap7/aqe/base/6_final.gds"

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

# Release 3.0 takes release 2.1's place in the chip's floorplan unchanged:
# a new base layout inside the same outline, with every pin where release
# 2.1 has it, in the same order.
[frozen]
start = "build/eco2/flow/results/asap7/aqe/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "Release 3.0 is a faster speed grade that drops into release 2.1's place in the chip's floorplan, so its ports, their pins and order, and the outline stay as release 2.1 has them, while every cell and wire inside is laid out again."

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

# Release 3.0 hand-off views, committed under views/rev3/ and rebuilt by make rev3-handoff
[[rebuilt]]
committed = "views/rev3/aqe.lef"
built = "build/rev3/handoff/aqe.lef"

[[rebuilt]]
committed = "views/rev3/aqe_*.lib"
built = "build/rev3/handoff/aqe_*.lib"
