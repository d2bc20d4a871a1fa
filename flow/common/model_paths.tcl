# TIMING VIEW IN A WRAPPER
# One instance of the view, clocks propagated from its pins, as a top reads it. The settings file names
# the ports, the clock of each and the clocks' periods, as the flat report gives them.
source $::env(MODEL_SETTINGS)
read_liberty $::env(MODEL_LIB)
read_verilog $::env(MODEL_WRAPPER)
link_design $model_top

foreach {clock period} $model_clocks {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]

# The level's own loads and variation, from its SDC. The view's delay arcs are written without the
# derate, which the top applies once, and its check arcs with it. Lines that name the level's own cells
# (through a variable) have no meaning here and are left out.
set source [open $::env(MODEL_SDC)]
foreach line [split [read $source] \n] {
  if {[regexp {^\s*(set_timing_derate|set_load)\y[^$]*$} $line]} {
    eval $line
  }
}
close $source

# PORT PATHS
foreach {name clock} $model_ports {
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
}
source [file join [file dirname [info script]] port_report.tcl]
report_port_paths [dict keys $model_ports] $::env(PORT_REPORT) 1
