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
  ["M9", 36.080, 23.080],
  ["M9", 30.080, 23.080],
  ["M9", 24.080, 23.080],
  ["M9", 36.080, 93.080],
  ["M9", 30.080, 93.080],
  ["M9", 24.080, 93.080],
  ["M9", 36.080, 163.080],
  ["M9", 30.080, 163.080],
  ["M9", 24.080, 163.080],
  ["M9", 36.080, 233.080],
  ["M9", 30.080, 233.080],
  ["M9", 24.080, 233.080],
  ["M9", 36.080, 303.080],
  ["M9", 30.080, 303.080],
  ["M9", 24.080, 303.080],
  ["M9", 66.080, 58.080],
  ["M9", 60.080, 58.080],
  ["M9", 66.080, 128.080],
  ["M9", 60.080, 128.080],
  ["M9", 66.080, 198.080],
  ["M9", 60.080, 198.080],
  ["M9", 66.080, 268.080],
  ["M9", 60.080, 268.080],
  ["M9", 102.080, 23.080],
  ["M9", 96.080, 23.080],
  ["M9", 102.080, 93.080],
  ["M9", 96.080, 93.080],
  ["M9", 102.080, 163.080],
  ["M9", 96.080, 163.080],
  ["M9", 102.080, 233.080],
  ["M9", 96.080, 233.080],
  ["M9", 102.080, 303.080],
  ["M9", 96.080, 303.080],
  ["M9", 138.080, 58.080],
  ["M9", 132.080, 58.080],
  ["M9", 126.080, 58.080],
  ["M9", 138.080, 128.080],
  ["M9", 132.080, 128.080],
  ["M9", 126.080, 128.080],
  ["M9", 138.080, 198.080],
  ["M9", 132.080, 198.080],
  ["M9", 126.080, 198.080],
  ["M9", 138.080, 268.080],
  ["M9", 132.080, 268.080],
  ["M9", 126.080, 268.080],
  ["M9", 174.080, 23.080],
  ["M9", 168.080, 23.080],
  ["M9", 162.080, 23.080],
  ["M9", 174.080, 93.080],
  ["M9", 168.080, 93.080],
  ["M9", 162.080, 93.080],
  ["M9", 174.080, 163.080],
  ["M9", 168.080, 163.080],
  ["M9", 162.080, 163.080],
  ["M9", 174.080, 233.080],
  ["M9", 168.080, 233.080],
  ["M9", 162.080, 233.080],
  ["M9", 174.080, 303.080],
  ["M9", 168.080, 303.080],
  ["M9", 162.080, 303.080],
  ["M9", 210.080, 58.080],
  ["M9", 204.080, 58.080],
  ["M9", 198.080, 58.080],
  ["M9", 210.080, 128.080],
  ["M9", 204.080, 128.080],
  ["M9", 198.080, 128.080],
  ["M9", 210.080, 198.080],
  ["M9", 204.080, 198.080],
  ["M9", 198.080, 198.080],
  ["M9", 210.080, 268.080],
  ["M9", 204.080, 268.080],
  ["M9", 198.080, 268.080],
  ["M9", 246.080, 23.080],
  ["M9", 240.080, 23.080],
  ["M9", 234.080, 23.080],
  ["M9", 246.080, 93.080],
  ["M9", 240.080, 93.080],
  ["M9", 234.080, 93.080],
  ["M9", 246.080, 163.080],
  ["M9", 240.080, 163.080],
  ["M9", 234.080, 163.080],
  ["M9", 246.080, 233.080],
  ["M9", 240.080, 233.080],
  ["M9", 234.080, 233.080],
  ["M9", 246.080, 303.080],
  ["M9", 240.080, 303.080],
  ["M9", 234.080, 303.080],
]
sources.VSS = [
  ["M9", 33.080, 58.080],
  ["M9", 27.080, 58.080],
  ["M9", 21.080, 58.080],
  ["M9", 33.080, 128.080],
  ["M9", 27.080, 128.080],
  ["M9", 21.080, 128.080],
  ["M9", 33.080, 198.080],
  ["M9", 27.080, 198.080],
  ["M9", 21.080, 198.080],
  ["M9", 33.080, 268.080],
  ["M9", 27.080, 268.080],
  ["M9", 21.080, 268.080],
  ["M9", 69.080, 23.080],
  ["M9", 63.080, 23.080],
  ["M9", 57.080, 23.080],
  ["M9", 69.080, 93.080],
  ["M9", 63.080, 93.080],
  ["M9", 57.080, 93.080],
  ["M9", 69.080, 163.080],
  ["M9", 63.080, 163.080],
  ["M9", 57.080, 163.080],
  ["M9", 69.080, 233.080],
  ["M9", 63.080, 233.080],
  ["M9", 57.080, 233.080],
  ["M9", 69.080, 303.080],
  ["M9", 63.080, 303.080],
  ["M9", 57.080, 303.080],
  ["M9", 105.080, 58.080],
  ["M9", 99.080, 58.080],
  ["M9", 93.080, 58.080],
  ["M9", 105.080, 128.080],
  ["M9", 99.080, 128.080],
  ["M9", 93.080, 128.080],
  ["M9", 105.080, 198.080],
  ["M9", 99.080, 198.080],
  ["M9", 93.080, 198.080],
  ["M9", 105.080, 268.080],
  ["M9", 99.080, 268.080],
  ["M9", 93.080, 268.080],
  ["M9", 141.080, 23.080],
  ["M9", 135.080, 23.080],
  ["M9", 129.080, 23.080],
  ["M9", 141.080, 93.080],
  ["M9", 135.080, 93.080],
  ["M9", 129.080, 93.080],
  ["M9", 141.080, 163.080],
  ["M9", 135.080, 163.080],
  ["M9", 129.080, 163.080],
  ["M9", 141.080, 233.080],
  ["M9", 135.080, 233.080],
  ["M9", 129.080, 233.080],
  ["M9", 141.080, 303.080],
  ["M9", 135.080, 303.080],
  ["M9", 129.080, 303.080],
  ["M9", 171.080, 58.080],
  ["M9", 165.080, 58.080],
  ["M9", 171.080, 128.080],
  ["M9", 165.080, 128.080],
  ["M9", 171.080, 198.080],
  ["M9", 165.080, 198.080],
  ["M9", 171.080, 268.080],
  ["M9", 165.080, 268.080],
  ["M9", 207.080, 23.080],
  ["M9", 201.080, 23.080],
  ["M9", 207.080, 93.080],
  ["M9", 201.080, 93.080],
  ["M9", 207.080, 163.080],
  ["M9", 201.080, 163.080],
  ["M9", 207.080, 233.080],
  ["M9", 201.080, 233.080],
  ["M9", 207.080, 303.080],
  ["M9", 201.080, 303.080],
  ["M9", 243.080, 58.080],
  ["M9", 237.080, 58.080],
  ["M9", 231.080, 58.080],
  ["M9", 243.080, 128.080],
  ["M9", 237.080, 128.080],
  ["M9", 231.080, 128.080],
  ["M9", 243.080, 198.080],
  ["M9", 237.080, 198.080],
  ["M9", 231.080, 198.080],
  ["M9", 243.080, 268.080],
  ["M9", 237.080, 268.080],
  ["M9", 231.080, 268.080],
]
macro_mw.fakeregfile_64x64 = 1.2
# Each partition at the power of its own sign-off run on the routed partition
# (40.4 mW with its eight register files, run record stream_route_1). The
# partition's register files are no macros of the top's layout, so they take
# no entry here (the first top run stopped on one).
macro_mw.gso_stream = 40.4
