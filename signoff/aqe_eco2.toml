# Bauru-AQE release 2.1 sign-off configuration

include = ["signoff/aqe.limits.toml", "signoff/aqe.power.toml"]
name = "aqe_eco2"
design = "eco/eco2/design.json"

[files]
synth = "build/eco2/synth/aqe.v"
def = "build/eco2/flow/results/asap7/aqe/base/6_final.def"
gds = "build/eco2/flow/results/asap7/aqe/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/aqe_func.sdc"]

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

# The routed release 2.0 layout that the metal-only patch starts from. The
# wires and vias of the power layers stay as they are. The logic check names
# the registers whose next state the patch changes: the error count, whose
# increment is blocked near full scale and whose reset term takes the
# restart, and the two read-data bits of the ring node that carry the ID's
# bits 1:0. It names none of the 18 spares that the patch wires, since they
# lie inside those registers' fan-in (eco/eco2/spares.txt lists them).
[frozen]
start = "build/rev2/flow/results/asap7/aqe/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers", "logic"]
layers = ["M8", "V8", "M9"]
except = ["u_pixel_in.err_count*", "u_ring_node.out_data[0]", "u_ring_node.out_data[1]"]
reason = "Release 2.1 holds the pixel port error count at 65,535 and restarts it when the core takes a register set, and reads ID 0x4151_4502, whose bits 1:0 reach the ring node's out_data[1:0]; the patch on spare cells changes the next state of those registers alone."

# Setup no more than 10 ps below release 2.0 (+38.3 ps at SS)
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0283

# Workload power at most 0.5 mW over release 2.0's 106.47 mW
[[goal]]
figure = "power_mw"
max = 106.97

# Nets routed again, as sign-off counts them
[[goal]]
figure = "nets_rerouted"
max = 200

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

# Release 2.1 hand-off views, committed under views/eco2/ and rebuilt by make eco2-handoff
[[rebuilt]]
committed = "views/eco2/aqe.lef"
built = "build/eco2/handoff/aqe.lef"

[[rebuilt]]
committed = "views/eco2/aqe_*.lib"
built = "build/eco2/handoff/aqe_*.lib"
