# Redshank-UTC sign-off configuration

include = "signoff/redshank_utc.limits.toml"
design = "design.json"

# Build folder of the layout, which a trial run can point elsewhere with -D build=...
[vars]
build = "build/redshank_utc"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Memories, each with only a typical view and the project's own model
[[macro]]
name = "fakeram_256x64"
lef = "build/macros/fakeram_256x64.lef"
lib = { typical = "build/macros/fakeram_256x64.lib" }
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x34"
lef = "build/macros/fakeram7_256x34.lef"
lib = { typical = "build/macros/fakeram7_256x34.lib" }
model = ["macros/fakeram7_256x34.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "build/macros/fakeregfile_64x64.lef"
lib = { typical = "build/macros/fakeregfile_64x64.lib" }
model = ["macros/fakeregfile_64x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan, and after placement the chains are stitched and the clock gates' test pins are moved from their ties onto scan_en; the scan ports stand in the RTL with scan_out tied low"

# Crossings
[[crossing]]
scheme = "other"
from = ["rst_main_n"]
to = ["u_phy_tx.u_burst_enable.u_flop"]
reason = "the raw main reset sets the burst enable flop directly, so that the laser turns off without a clock; this is its only use outside the reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_main_n", "rst_ds_n"]
reason = "outside pins, each through a two-flop reset synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_grant_queue.write_gray", "u_grant_queue.read_gray", "u_grant_queue.write_pointer[6]", "u_grant_queue.read_pointer[6]"]
gated_by = ["u_reset_sync_main.reset", "u_reset_sync_ds.reset"]
reason = "Gray-coded grant queue pointers, each bit through a two-flop synchronizer cleared by its own domain's reset; the top Gray bit equals the top bit of the binary pointer, and synthesis keeps one register for both"

[[crossing]]
scheme = "synchroniser"
from = ["u_grant_queue.write_flag", "u_grant_queue.write_ack", "u_grant_queue.read_flag", "u_grant_queue.read_ack"]
gated_by = ["u_reset_sync_main.reset", "u_reset_sync_ds.reset"]
reason = "reset handshake flags of the grant queue, each through a two-flop synchronizer cleared by its own domain's reset"

# Power on the sustained workload, fed as the chip feeds the block. The M9 straps are the block's supply pins, at a
# pitch of 21.6 um with VSS and VDD alternating. The chip's bumps are taken as 16 um pads on a grid of 43.2 um by
# 50 um for each rail, each over one strap of its rail, with a feed point at its centre and at 8 um above and below.
# Three rows of bumps, in five columns for VDD and six for VSS, cover the die of 238.03 by 150.12 um.
[power]
workload = "test=workload"
sources.VDD = [
    ["M9", 28.96, 17.0], ["M9", 28.96, 25.0], ["M9", 28.96, 33.0], ["M9", 28.96, 67.0], ["M9", 28.96, 75.0], ["M9", 28.96, 83.0], ["M9", 28.96, 117.0], ["M9", 28.96, 125.0], ["M9", 28.96, 133.0],
    ["M9", 72.16, 17.0], ["M9", 72.16, 25.0], ["M9", 72.16, 33.0], ["M9", 72.16, 67.0], ["M9", 72.16, 75.0], ["M9", 72.16, 83.0], ["M9", 72.16, 117.0], ["M9", 72.16, 125.0], ["M9", 72.16, 133.0],
    ["M9", 115.36, 17.0], ["M9", 115.36, 25.0], ["M9", 115.36, 33.0], ["M9", 115.36, 67.0], ["M9", 115.36, 75.0], ["M9", 115.36, 83.0], ["M9", 115.36, 117.0], ["M9", 115.36, 125.0], ["M9", 115.36, 133.0],
    ["M9", 158.56, 17.0], ["M9", 158.56, 25.0], ["M9", 158.56, 33.0], ["M9", 158.56, 67.0], ["M9", 158.56, 75.0], ["M9", 158.56, 83.0], ["M9", 158.56, 117.0], ["M9", 158.56, 125.0], ["M9", 158.56, 133.0],
    ["M9", 201.76, 17.0], ["M9", 201.76, 25.0], ["M9", 201.76, 33.0], ["M9", 201.76, 67.0], ["M9", 201.76, 75.0], ["M9", 201.76, 83.0], ["M9", 201.76, 117.0], ["M9", 201.76, 125.0], ["M9", 201.76, 133.0],
]
sources.VSS = [
    ["M9", 4.16, 17.0], ["M9", 4.16, 25.0], ["M9", 4.16, 33.0], ["M9", 4.16, 67.0], ["M9", 4.16, 75.0], ["M9", 4.16, 83.0], ["M9", 4.16, 117.0], ["M9", 4.16, 125.0], ["M9", 4.16, 133.0],
    ["M9", 47.36, 17.0], ["M9", 47.36, 25.0], ["M9", 47.36, 33.0], ["M9", 47.36, 67.0], ["M9", 47.36, 75.0], ["M9", 47.36, 83.0], ["M9", 47.36, 117.0], ["M9", 47.36, 125.0], ["M9", 47.36, 133.0],
    ["M9", 90.56, 17.0], ["M9", 90.56, 25.0], ["M9", 90.56, 33.0], ["M9", 90.56, 67.0], ["M9", 90.56, 75.0], ["M9", 90.56, 83.0], ["M9", 90.56, 117.0], ["M9", 90.56, 125.0], ["M9", 90.56, 133.0],
    ["M9", 133.76, 17.0], ["M9", 133.76, 25.0], ["M9", 133.76, 33.0], ["M9", 133.76, 67.0], ["M9", 133.76, 75.0], ["M9", 133.76, 83.0], ["M9", 133.76, 117.0], ["M9", 133.76, 125.0], ["M9", 133.76, 133.0],
    ["M9", 176.96, 17.0], ["M9", 176.96, 25.0], ["M9", 176.96, 33.0], ["M9", 176.96, 67.0], ["M9", 176.96, 75.0], ["M9", 176.96, 83.0], ["M9", 176.96, 117.0], ["M9", 176.96, 125.0], ["M9", 176.96, 133.0],
    ["M9", 220.16, 17.0], ["M9", 220.16, 25.0], ["M9", 220.16, 33.0], ["M9", 220.16, 67.0], ["M9", 220.16, 75.0], ["M9", 220.16, 83.0], ["M9", 220.16, 117.0], ["M9", 220.16, 125.0], ["M9", 220.16, 133.0],
]
