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

# Views held by chip integration since release 1.1 (handoff/README.rst)
[[rebuilt]]
committed = "handoff/redshank_utc.lef"
built = "$build/views/redshank_utc.lef"

[[rebuilt]]
committed = "handoff/redshank_utc.pins"
built = "$build/views/redshank_utc.pins"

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

# Power on the sustained workload, fed as the chip feeds the block. The M9 straps are the block's supply pins, VSS
# and VDD interleaved 5.4 um apart at a pitch of 10.8 um. The chip's bumps are taken as 16 um pads on a lattice of
# 21.6 um by 50 um, VDD and VSS alternating along each row and between rows, each over one strap of its rail, with a
# feed point at its centre and at 8 um above and below (doc/integration.rst). The lists are printed by
# scripts/bump_map.py.
[power]
workload = "test=workload"
sources.VDD = [
    ["M9", 31.16, 17.0], ["M9", 31.16, 25.0], ["M9", 31.16, 33.0], ["M9", 74.36, 17.0], ["M9", 74.36, 25.0], ["M9", 74.36, 33.0], ["M9", 117.56, 17.0], ["M9", 117.56, 25.0], ["M9", 117.56, 33.0],
    ["M9", 160.76, 17.0], ["M9", 160.76, 25.0], ["M9", 160.76, 33.0], ["M9", 203.96, 17.0], ["M9", 203.96, 25.0], ["M9", 203.96, 33.0], ["M9", 9.56, 67.0], ["M9", 9.56, 75.0], ["M9", 9.56, 83.0],
    ["M9", 52.76, 67.0], ["M9", 52.76, 75.0], ["M9", 52.76, 83.0], ["M9", 95.96, 67.0], ["M9", 95.96, 75.0], ["M9", 95.96, 83.0], ["M9", 139.16, 67.0], ["M9", 139.16, 75.0], ["M9", 139.16, 83.0],
    ["M9", 182.36, 67.0], ["M9", 182.36, 75.0], ["M9", 182.36, 83.0], ["M9", 225.56, 67.0], ["M9", 225.56, 75.0], ["M9", 225.56, 83.0], ["M9", 31.16, 117.0], ["M9", 31.16, 125.0], ["M9", 31.16, 133.0],
    ["M9", 74.36, 117.0], ["M9", 74.36, 125.0], ["M9", 74.36, 133.0], ["M9", 117.56, 117.0], ["M9", 117.56, 125.0], ["M9", 117.56, 133.0], ["M9", 160.76, 117.0], ["M9", 160.76, 125.0], ["M9", 160.76, 133.0],
    ["M9", 203.96, 117.0], ["M9", 203.96, 125.0], ["M9", 203.96, 133.0],
]
sources.VSS = [
    ["M9", 4.16, 17.0], ["M9", 4.16, 25.0], ["M9", 4.16, 33.0], ["M9", 47.36, 17.0], ["M9", 47.36, 25.0], ["M9", 47.36, 33.0], ["M9", 90.56, 17.0], ["M9", 90.56, 25.0], ["M9", 90.56, 33.0],
    ["M9", 133.76, 17.0], ["M9", 133.76, 25.0], ["M9", 133.76, 33.0], ["M9", 176.96, 17.0], ["M9", 176.96, 25.0], ["M9", 176.96, 33.0], ["M9", 220.16, 17.0], ["M9", 220.16, 25.0], ["M9", 220.16, 33.0],
    ["M9", 25.76, 67.0], ["M9", 25.76, 75.0], ["M9", 25.76, 83.0], ["M9", 68.96, 67.0], ["M9", 68.96, 75.0], ["M9", 68.96, 83.0], ["M9", 112.16, 67.0], ["M9", 112.16, 75.0], ["M9", 112.16, 83.0],
    ["M9", 155.36, 67.0], ["M9", 155.36, 75.0], ["M9", 155.36, 83.0], ["M9", 198.56, 67.0], ["M9", 198.56, 75.0], ["M9", 198.56, 83.0], ["M9", 4.16, 117.0], ["M9", 4.16, 125.0], ["M9", 4.16, 133.0],
    ["M9", 47.36, 117.0], ["M9", 47.36, 125.0], ["M9", 47.36, 133.0], ["M9", 90.56, 117.0], ["M9", 90.56, 125.0], ["M9", 90.56, 133.0], ["M9", 133.76, 117.0], ["M9", 133.76, 125.0], ["M9", 133.76, 133.0],
    ["M9", 176.96, 117.0], ["M9", 176.96, 125.0], ["M9", 176.96, 133.0], ["M9", 220.16, 117.0], ["M9", 220.16, 125.0], ["M9", 220.16, 133.0],
]

