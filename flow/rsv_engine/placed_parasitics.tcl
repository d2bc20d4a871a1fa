source [file join [file dirname [info script]] config.tcl]
source $common_dir/load.tcl
set_thread_count 1

# ENGINE LAYOUT
# The slices stay blocks here, read from their abstract. The cell views of one corner give the session
# its units, without which the wire values of setRC.tcl are taken as farads and ohms.
set macro_masters {}
set netlist $::env(FLAT_ENGINE_DEF)
load_libraries slow
read_lef $::env(FLAT_SLICE_LEF)
read_def $::env(FLAT_ENGINE_DEF)

# NETLIST
write_verilog -remove_cells $physical_masters $::env(FLAT_ENGINE_NETLIST)

# PARASITICS
# Wires priced as the placement and clock tree stages price them, written as SPEF so that the flat
# timing reads estimated and extracted parasitics alike.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement -spef_file $::env(FLAT_ENGINE_SPEF)
