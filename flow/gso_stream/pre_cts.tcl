# Register-file clock gates before the tree: the eight register files' read
# and write clock gates become ICGx4 beside their clock pins
# (flow/scripts/regfile_gates.tcl), then the rows are legalized

source flow/scripts/regfile_gates.tcl
size_regfile_gates 16
detailed_placement
check_placement -verbose
