# Stream partition sign-off
include = "signoff/gso_stream.limits.toml"
design = "designs/gso_stream.json"

# The gate-level workload and the flat extraction of 40,000 cells outlast the
# default time-outs
patience = 3

# The layout stage that odb names; -D layout=3_place judges the placed database
[vars]
layout = "6_final"

[files]
synth = "build/flow/results/asap7/gso_stream/base/1_2_yosys.v"
odb = "build/flow/results/asap7/gso_stream/base/$layout.odb"
gds = "build/flow/results/asap7/gso_stream/base/6_final.gds"

# Port budget of the partition, one for all four placements and one for each
# interface group, as the partition's constraints derive it (routed top's worst
# instance, 10 ps of margin). Scan ports carry the top's scan budget of the mode.
[[timing.port]]
name = ["in*_valid", "in*_marker", "in*_cut", "in*_eop", "in*_data*"]
input_ns = [0.010, 0.676]

[[timing.port]]
name = ["credit*", "boundary_credit*"]
output_ns = [-0.016, 0.745]

[[timing.port]]
name = ["order_valid", "order_lane*", "order_ready"]
input_ns = [0.023, 0.415]
output_ns = [-0.033, 0.337]

[[timing.port]]
name = ["config_ready"]
output_ns = [0.002, 0.319]

[[timing.port]]
name = ["out_ready", "out_valid", "out_data*", "out_keep*", "out_eop"]
input_ns = [0.034, 0.289]
output_ns = [-0.047, 0.811]

[[timing.port]]
name = ["core_rst_n"]
input_ns = [0.041, 0.290]

[[timing.port]]
name = ["ring_in_valid", "ring_in_data*", "ring_rst_n", "ring_out_valid", "ring_out_data*"]
input_ns = [0.167, 1.435]
output_ns = [-0.189, 0.208]

[[timing.port]]
name = ["scan_in[0]", "scan_out[0]"]
modes = ["func"]
input_ns = [0.024, 0.741]
output_ns = [0.015, 0.655]

[[timing.port]]
name = ["scan_in[0]", "scan_out[0]"]
modes = ["shift"]
input_ns = [0.024, 4.271]
output_ns = [0.015, 4.185]

[[timing.port]]
name = ["scan_in[1]", "scan_out[1]"]
modes = ["func"]
input_ns = [0.166, 0.958]
output_ns = [-0.115, 0.451]

[[timing.port]]
name = ["scan_in[1]", "scan_out[1]"]
modes = ["shift"]
input_ns = [0.166, 4.488]
output_ns = [-0.115, 3.981]

# Test controls, held by case analysis in both modes, at the floorplan's estimate
[[timing.port]]
name = ["*"]
input_ns = [0.005, 0.170]
output_ns = [-0.030, 0.130]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/gso_stream/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gso_stream/shift.sdc"]

# The kit's register file, with a view that has no internal power (made by 'make kit')
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]
lib = { slow = "build/flow/kit/fakeregfile_128x64.lib", typical = "build/flow/kit/fakeregfile_128x64.lib", fast = "build/flow/kit/fakeregfile_128x64.lib" }

# The top's register file, which the bench around the partition simulates
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]
lib = { slow = "build/flow/kit/fakeregfile_64x64.lib", typical = "build/flow/kit/fakeregfile_64x64.lib", fast = "build/flow/kit/fakeregfile_64x64.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# Ring reset into the core domain
[[crossing]]
scheme = "synchroniser"
from = ["ring_rst_n_q"]
to = ["*u_ring_reset_sync*"]
modes = ["func"]
reason = "the registered ring reset reaches the core domain only through its synchronizer"
# Sign-off does not search the shift mode for crossings (its note in the first
# routed run), so an entry for that mode matched nothing and failed.

# Four-phase handshakes of the configuration and status crossings
[[crossing]]
scheme = "synchroniser"
from = ["*u_config_cdc*request", "*u_config_cdc*acknowledge", "*u_status_cdc*request", "*u_status_cdc*acknowledge"]
reason = "request and acknowledge levels, each through a two-flop synchronizer"

# The configuration-captured flag, back to the ring side
[[crossing]]
scheme = "synchroniser"
from = ["*captured*"]
to = ["*u_captured_sync*"]
reason = "a level set by a capture and cleared by core reset, through a two-flop synchronizer"

# Held configuration and status words
[[crossing]]
scheme = "qualified"
from = ["*u_config_cdc*hold*", "*u_status_cdc*hold*"]
reason = "held from request to acknowledge, captured only after the synchronized request"

[power]
macro_mw.fakeregfile_128x64 = 2.5
