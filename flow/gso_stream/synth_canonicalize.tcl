# Synthesis hook (SYNTH_CANONICALIZE_TCL), run once the sources are read.
# ("yosys proc", since "proc" alone is the Tcl command.)
#
# Map the partition's small memories to one register per entry here, before
# synthesis can widen them, and keep every register's encoding as written.
# Without it Yosys widened boundary_entry (gso_lane_queue) and order_entry
# (gso_merge) so that element [1] held entry 8 or 4, and recoded
# current_buffer (gso_assembly) one-hot; the netlist then carried RTL register
# names over other contents, and the comparison against the RTL paired them
# wrongly (signoff/pending, gso_stream:rtl).
yosys proc
memory_collect
memory_map
setattr -set fsm_encoding {"none"} w:*
