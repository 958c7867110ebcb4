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
  ["M9", 30.080, 23.080],
  ["M9", 30.080, 93.080],
  ["M9", 30.080, 163.080],
  ["M9", 30.080, 233.080],
  ["M9", 30.080, 303.080],
  ["M9", 62.480, 58.080],
  ["M9", 62.480, 128.080],
  ["M9", 62.480, 198.080],
  ["M9", 62.480, 268.080],
  ["M9", 105.680, 23.080],
  ["M9", 94.880, 23.080],
  ["M9", 105.680, 93.080],
  ["M9", 94.880, 93.080],
  ["M9", 105.680, 163.080],
  ["M9", 94.880, 163.080],
  ["M9", 105.680, 233.080],
  ["M9", 94.880, 233.080],
  ["M9", 105.680, 303.080],
  ["M9", 94.880, 303.080],
  ["M9", 138.080, 58.080],
  ["M9", 127.280, 58.080],
  ["M9", 138.080, 128.080],
  ["M9", 127.280, 128.080],
  ["M9", 138.080, 198.080],
  ["M9", 127.280, 198.080],
  ["M9", 138.080, 268.080],
  ["M9", 127.280, 268.080],
  ["M9", 170.480, 23.080],
  ["M9", 170.480, 93.080],
  ["M9", 170.480, 163.080],
  ["M9", 170.480, 233.080],
  ["M9", 170.480, 303.080],
  ["M9", 202.880, 58.080],
  ["M9", 202.880, 128.080],
  ["M9", 202.880, 198.080],
  ["M9", 202.880, 268.080],
  ["M9", 246.080, 23.080],
  ["M9", 235.280, 23.080],
  ["M9", 246.080, 93.080],
  ["M9", 235.280, 93.080],
  ["M9", 246.080, 163.080],
  ["M9", 235.280, 163.080],
  ["M9", 246.080, 233.080],
  ["M9", 235.280, 233.080],
  ["M9", 246.080, 303.080],
  ["M9", 235.280, 303.080],
]
sources.VSS = [
  ["M9", 35.480, 58.080],
  ["M9", 24.680, 58.080],
  ["M9", 35.480, 128.080],
  ["M9", 24.680, 128.080],
  ["M9", 35.480, 198.080],
  ["M9", 24.680, 198.080],
  ["M9", 35.480, 268.080],
  ["M9", 24.680, 268.080],
  ["M9", 67.880, 23.080],
  ["M9", 57.080, 23.080],
  ["M9", 67.880, 93.080],
  ["M9", 57.080, 93.080],
  ["M9", 67.880, 163.080],
  ["M9", 57.080, 163.080],
  ["M9", 67.880, 233.080],
  ["M9", 57.080, 233.080],
  ["M9", 67.880, 303.080],
  ["M9", 57.080, 303.080],
  ["M9", 100.280, 58.080],
  ["M9", 100.280, 128.080],
  ["M9", 100.280, 198.080],
  ["M9", 100.280, 268.080],
  ["M9", 132.680, 23.080],
  ["M9", 132.680, 93.080],
  ["M9", 132.680, 163.080],
  ["M9", 132.680, 233.080],
  ["M9", 132.680, 303.080],
  ["M9", 175.880, 58.080],
  ["M9", 165.080, 58.080],
  ["M9", 175.880, 128.080],
  ["M9", 165.080, 128.080],
  ["M9", 175.880, 198.080],
  ["M9", 165.080, 198.080],
  ["M9", 175.880, 268.080],
  ["M9", 165.080, 268.080],
  ["M9", 208.280, 23.080],
  ["M9", 197.480, 23.080],
  ["M9", 208.280, 93.080],
  ["M9", 197.480, 93.080],
  ["M9", 208.280, 163.080],
  ["M9", 197.480, 163.080],
  ["M9", 208.280, 233.080],
  ["M9", 197.480, 233.080],
  ["M9", 208.280, 303.080],
  ["M9", 197.480, 303.080],
  ["M9", 240.680, 58.080],
  ["M9", 240.680, 128.080],
  ["M9", 240.680, 198.080],
  ["M9", 240.680, 268.080],
]
macro_mw.fakeregfile_64x64 = 1.2
# Each partition at the power of its own sign-off run on the routed partition
# (40.4 mW with its eight register files, run record stream_route_1). The
# partition's register files are no macros of the top's layout, so they take
# no entry here (the first top run stopped on one).
macro_mw.gso_stream = 40.4
