# Top-level sign-off
include = "signoff/gso_top.limits.toml"
design = "design.json"

[files]
synth = "build/flow_top/results/asap7/gso_top/base/1_2_yosys.v"
odb = "build/flow_top/results/asap7/gso_top/base/6_final.odb"
gds = "build/flow_top/results/asap7/gso_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gso_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gso_top/shift.sdc"]

# Register files of the order memory and, inside each partition, of the lane
# queues, with views that have no internal power (made by 'make kit')
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]
lib = { slow = "build/flow/kit/fakeregfile_64x64.lib", typical = "build/flow/kit/fakeregfile_64x64.lib", fast = "build/flow/kit/fakeregfile_64x64.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]
lib = { slow = "build/flow/kit/fakeregfile_128x64.lib", typical = "build/flow/kit/fakeregfile_128x64.lib", fast = "build/flow/kit/fakeregfile_128x64.lib" }

# The stream partition, hardened by its own flow, by its hand-off views
[[macro]]
name = "gso_stream"
lef = "build/flow/handoff/gso_stream.lef"
gds = "build/flow/handoff/gso_stream.gds"
lib = { slow = "build/flow/handoff/gso_stream_slow.lib", typical = "build/flow/handoff/gso_stream_typical.lib", fast = "build/flow/handoff/gso_stream_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis, at both levels"

# Reset pins, each through its two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, synchronized in their own clock domain"
# Sign-off does not search the shift mode for crossings, so no entry names it.

# The ring reset, synchronized in the ring domain, reaches the top's ring node's
# core side through a second two-flop synchronizer (found unlisted by the first
# full sign-off run of the top, run record top_route_2)
[[crossing]]
scheme = "reset"
from = ["u_reset.u_ring_sync.q"]
modes = ["func"]
reason = "the ring-domain reset enters the core domain only through the ring node's reset synchronizer"

# Four-phase handshakes of the status crossing of the top's ring node
[[crossing]]
scheme = "synchroniser"
from = ["*u_status_cdc*request", "*u_status_cdc*acknowledge"]
reason = "request and acknowledge levels, each through a two-flop synchronizer"

# Held status word
[[crossing]]
scheme = "qualified"
from = ["*u_status_cdc*hold*"]
reason = "held from request to acknowledge, captured only after the synchronized request"

[power]
# Bump feed points on the M9 straps, written by flow/gso_top/signoff_power.py from the placed grid
sources.VDD = [
  ["M9", 24.080, 32.800],
  ["M9", 18.080, 32.800],
  ["M9", 12.080, 32.800],
  ["M9", 24.080, 102.800],
  ["M9", 18.080, 102.800],
  ["M9", 12.080, 102.800],
  ["M9", 24.080, 172.800],
  ["M9", 18.080, 172.800],
  ["M9", 12.080, 172.800],
  ["M9", 24.080, 242.800],
  ["M9", 18.080, 242.800],
  ["M9", 12.080, 242.800],
  ["M9", 24.080, 312.800],
  ["M9", 18.080, 312.800],
  ["M9", 12.080, 312.800],
  ["M9", 60.080, 67.800],
  ["M9", 54.080, 67.800],
  ["M9", 48.080, 67.800],
  ["M9", 60.080, 137.800],
  ["M9", 54.080, 137.800],
  ["M9", 48.080, 137.800],
  ["M9", 60.080, 207.800],
  ["M9", 54.080, 207.800],
  ["M9", 48.080, 207.800],
  ["M9", 60.080, 277.800],
  ["M9", 54.080, 277.800],
  ["M9", 48.080, 277.800],
  ["M9", 90.080, 32.800],
  ["M9", 84.080, 32.800],
  ["M9", 90.080, 102.800],
  ["M9", 84.080, 102.800],
  ["M9", 90.080, 172.800],
  ["M9", 84.080, 172.800],
  ["M9", 90.080, 242.800],
  ["M9", 84.080, 242.800],
  ["M9", 90.080, 312.800],
  ["M9", 84.080, 312.800],
  ["M9", 126.080, 67.800],
  ["M9", 120.080, 67.800],
  ["M9", 126.080, 137.800],
  ["M9", 120.080, 137.800],
  ["M9", 126.080, 207.800],
  ["M9", 120.080, 207.800],
  ["M9", 126.080, 277.800],
  ["M9", 120.080, 277.800],
  ["M9", 162.080, 32.800],
  ["M9", 156.080, 32.800],
  ["M9", 150.080, 32.800],
  ["M9", 162.080, 102.800],
  ["M9", 156.080, 102.800],
  ["M9", 150.080, 102.800],
  ["M9", 162.080, 172.800],
  ["M9", 156.080, 172.800],
  ["M9", 150.080, 172.800],
  ["M9", 162.080, 242.800],
  ["M9", 156.080, 242.800],
  ["M9", 150.080, 242.800],
  ["M9", 162.080, 312.800],
  ["M9", 156.080, 312.800],
  ["M9", 150.080, 312.800],
  ["M9", 198.080, 67.800],
  ["M9", 192.080, 67.800],
  ["M9", 186.080, 67.800],
  ["M9", 198.080, 137.800],
  ["M9", 192.080, 137.800],
  ["M9", 186.080, 137.800],
  ["M9", 198.080, 207.800],
  ["M9", 192.080, 207.800],
  ["M9", 186.080, 207.800],
  ["M9", 198.080, 277.800],
  ["M9", 192.080, 277.800],
  ["M9", 186.080, 277.800],
  ["M9", 234.080, 32.800],
  ["M9", 228.080, 32.800],
  ["M9", 222.080, 32.800],
  ["M9", 234.080, 102.800],
  ["M9", 228.080, 102.800],
  ["M9", 222.080, 102.800],
  ["M9", 234.080, 172.800],
  ["M9", 228.080, 172.800],
  ["M9", 222.080, 172.800],
  ["M9", 234.080, 242.800],
  ["M9", 228.080, 242.800],
  ["M9", 222.080, 242.800],
  ["M9", 234.080, 312.800],
  ["M9", 228.080, 312.800],
  ["M9", 222.080, 312.800],
  ["M9", 270.080, 67.800],
  ["M9", 264.080, 67.800],
  ["M9", 258.080, 67.800],
  ["M9", 270.080, 137.800],
  ["M9", 264.080, 137.800],
  ["M9", 258.080, 137.800],
  ["M9", 270.080, 207.800],
  ["M9", 264.080, 207.800],
  ["M9", 258.080, 207.800],
  ["M9", 270.080, 277.800],
  ["M9", 264.080, 277.800],
  ["M9", 258.080, 277.800],
]
sources.VSS = [
  ["M9", 21.080, 67.800],
  ["M9", 15.080, 67.800],
  ["M9", 21.080, 137.800],
  ["M9", 15.080, 137.800],
  ["M9", 21.080, 207.800],
  ["M9", 15.080, 207.800],
  ["M9", 21.080, 277.800],
  ["M9", 15.080, 277.800],
  ["M9", 57.080, 32.800],
  ["M9", 51.080, 32.800],
  ["M9", 45.080, 32.800],
  ["M9", 57.080, 102.800],
  ["M9", 51.080, 102.800],
  ["M9", 45.080, 102.800],
  ["M9", 57.080, 172.800],
  ["M9", 51.080, 172.800],
  ["M9", 45.080, 172.800],
  ["M9", 57.080, 242.800],
  ["M9", 51.080, 242.800],
  ["M9", 45.080, 242.800],
  ["M9", 57.080, 312.800],
  ["M9", 51.080, 312.800],
  ["M9", 45.080, 312.800],
  ["M9", 93.080, 67.800],
  ["M9", 87.080, 67.800],
  ["M9", 81.080, 67.800],
  ["M9", 93.080, 137.800],
  ["M9", 87.080, 137.800],
  ["M9", 81.080, 137.800],
  ["M9", 93.080, 207.800],
  ["M9", 87.080, 207.800],
  ["M9", 81.080, 207.800],
  ["M9", 93.080, 277.800],
  ["M9", 87.080, 277.800],
  ["M9", 81.080, 277.800],
  ["M9", 129.080, 32.800],
  ["M9", 123.080, 32.800],
  ["M9", 117.080, 32.800],
  ["M9", 129.080, 102.800],
  ["M9", 123.080, 102.800],
  ["M9", 117.080, 102.800],
  ["M9", 129.080, 172.800],
  ["M9", 123.080, 172.800],
  ["M9", 117.080, 172.800],
  ["M9", 129.080, 242.800],
  ["M9", 123.080, 242.800],
  ["M9", 117.080, 242.800],
  ["M9", 129.080, 312.800],
  ["M9", 123.080, 312.800],
  ["M9", 117.080, 312.800],
  ["M9", 165.080, 67.800],
  ["M9", 159.080, 67.800],
  ["M9", 153.080, 67.800],
  ["M9", 165.080, 137.800],
  ["M9", 159.080, 137.800],
  ["M9", 153.080, 137.800],
  ["M9", 165.080, 207.800],
  ["M9", 159.080, 207.800],
  ["M9", 153.080, 207.800],
  ["M9", 165.080, 277.800],
  ["M9", 159.080, 277.800],
  ["M9", 153.080, 277.800],
  ["M9", 195.080, 32.800],
  ["M9", 189.080, 32.800],
  ["M9", 195.080, 102.800],
  ["M9", 189.080, 102.800],
  ["M9", 195.080, 172.800],
  ["M9", 189.080, 172.800],
  ["M9", 195.080, 242.800],
  ["M9", 189.080, 242.800],
  ["M9", 195.080, 312.800],
  ["M9", 189.080, 312.800],
  ["M9", 231.080, 67.800],
  ["M9", 225.080, 67.800],
  ["M9", 231.080, 137.800],
  ["M9", 225.080, 137.800],
  ["M9", 231.080, 207.800],
  ["M9", 225.080, 207.800],
  ["M9", 231.080, 277.800],
  ["M9", 225.080, 277.800],
  ["M9", 267.080, 32.800],
  ["M9", 261.080, 32.800],
  ["M9", 255.080, 32.800],
  ["M9", 267.080, 102.800],
  ["M9", 261.080, 102.800],
  ["M9", 255.080, 102.800],
  ["M9", 267.080, 172.800],
  ["M9", 261.080, 172.800],
  ["M9", 255.080, 172.800],
  ["M9", 267.080, 242.800],
  ["M9", 261.080, 242.800],
  ["M9", 255.080, 242.800],
  ["M9", 267.080, 312.800],
  ["M9", 261.080, 312.800],
  ["M9", 255.080, 312.800],
]
macro_mw.fakeregfile_64x64 = 1.2
# Each partition at the power of its own sign-off run on the routed partition
# (40.4 mW with its eight register files, run record stream_route_1). The
# partition's register files are no macros of the top's layout, so they take
# no entry here (the first top run stopped on one).
macro_mw.gso_stream = 43.221
