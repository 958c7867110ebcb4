# Repeaters on long signal wires before global routing of the top
#
# The scan-out pins stand on the west edge, and chain 0 ends in an output stage
# in the east strip. The port is no Liberty pin, so no slew limit applies at it,
# and repair left a 1.16 ns slew and 384 ps of wire on scan_out[0] (setup -47 ps
# after the tree). A wire-length bound lets repair put repeaters on that net and
# on any other long one; clock nets are left to the tree.
estimate_parasitics -placement
repair_design -max_wire_length $::env(TOP_MAX_WIRE_LENGTH) -verbose
detailed_placement
check_placement -verbose
