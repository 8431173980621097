include = "signoff/dru_4k120.limits.toml"
design = "build/dru_4k120_eco1/source/design.json"


# The ECO changes metal only, on the release 1.2 layout. Its logic and netlist are not held, since the function changes.
[frozen]
start = "build/dru_4k120/route/dru_final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only ECO with spare cells on the release 1.2 layout keeps every cell, the pins and the grid layers as released, while logic and netlist change with the REVISION register"

# The ECO's own targets: no cell added, removed, resized or moved, and only the touched nets rerouted.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 25

[files]
synth = "build/dru_4k120_eco1/synth/dru.v"
def = "build/dru_4k120_eco1/route/dru_final.def"
gds = "build/dru_4k120_eco1/gds/dru.gds"

# Hand-off views, which make commit-views copies from the built ones.
[[rebuilt]]
committed = "views/dru_4k120_eco1/*.lef"
built = "build/dru_4k120_eco1/views/*.lef"

[[rebuilt]]
committed = "views/dru_4k120_eco1/*.lib"
built = "build/dru_4k120_eco1/views/*.lib"

[[rebuilt]]
committed = "views/dru_4k120_eco1/*.sdc"
built = "build/dru_4k120_eco1/views/*.sdc"

[[rebuilt]]
committed = "views/dru_4k120_eco1/dru_pins.txt"
built = "build/dru_4k120_eco1/views/dru_pins.txt"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# The tester pulses both clocks from one 100 MHz source between shifts, as in shift, with the same margins.
[[timing.clock]]
name = "clk"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "ring_clk"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

# The BIST result is driven from ring_clk flops and read like the ring, so it has the ring's budget.
[[timing.port]]
name = "bist_*"
modes = ["func", "bist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Static mode pins, clocks and asynchronous inputs, and the stream and ring ports in shift.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latch where a scan chain passes from ring_clk flops to clk flops"

[[allow]]
what = "unread_input"
names = ["depth_data[48]", "depth_data[49]", "depth_data[50]", "depth_data[51]", "depth_data[52]", "depth_data[53]", "depth_data[54]", "depth_data[55]", "depth_data[56]", "depth_data[57]", "depth_data[58]", "depth_data[59]", "depth_data[60]", "depth_data[61]", "depth_data[62]", "depth_data[63]"]
reason = "bits 63:48 of a depth word are reserved and ignored, as the interface guide states"

# In the capture mode test_mode bypasses the reset synchronizers, so the tester drives the registers' resets from the pins.
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["capture"]
reason = "in scan capture test_mode bypasses the reset synchronizers, and the tester holds rst_n and ring_rst_n steady around each capture pulse, so every register's synchronous reset comes straight from its pin"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_port_rst_sync.stage1", "u_port_rst_sync.stage2", "u_rst_sync.stage1", "u_rst_sync.stage2"]
reason = "rst_n is asserted asynchronously and released through two-flop synchronizers in the clk domain"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_rst_sync.stage1", "u_ring_rst_sync.stage2"]
reason = "ring_rst_n is asserted asynchronously and released through a two-flop synchronizer in the ring_clk domain"

[[crossing]]
scheme = "synchroniser"
from = ["bist_start"]
to = ["u_bist.u_start_sync.meta"]
reason = "bist_start is an asynchronous tester pin"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.run_done", "u_ring.u_cdc.acknowledge", "u_ring.u_node.request"]
reason = "the BIST done flag and the two halves of the four-phase settings handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_node.apply", "u_ring.u_node.shadow_cfg"]
to = ["u_ring.u_cdc.pending_cfg"]
reason = "the shadow set is held while busy and copied on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_cdc.tiles_hold", "u_ring.u_cdc.cu_max_hold"]
to = ["u_ring.u_node.tiles_out", "u_ring.u_node.cu_max"]
reason = "the status is held by the clk side until the next request and captured on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_cluster.u_acc*.u_a*.u_collar.fail", "u_cluster.g_lane3.u_acc3.u_a*.u_collar.fail", "u_color.u_c*.u_collar.fail", "u_depth.u_d*.u_collar.fail", "u_fit.u_m.u_collar.fail", "u_labels.u_l*.u_collar.fail", "u_planes.u_p.u_collar.fail"]
to = ["u_ring.u_bist_status.bist_fail", "u_ring.u_bist_status.status"]
reason = "fail flags are held after the BIST run ends and captured on the synchronized done"
