# gatesyn script of the Fisher-RSV flow: one level from RTL to a gate netlist on the restricted views.
#
#   gatesyn tools/synth.tcl -top T -out DIR -views DIR -libs {L..} -tech_lef F -lefs {F..} -sdc F -files {F..}
#       [-inc {D..}] [-macro_libs {L..}] [-blackbox {M..}] [-dont_use {P..}] [-sdc_dir D] [-rc F]
#       [-clock_gate CELL] [-tie_high {CELL PIN}] [-tie_low {CELL PIN}] [-threads N] [-effort E]
#       [-figures {NAME VALUE ..}] [-stages D] [-gating_except {PATTERN ..}]
#
# tools/tools.mk builds the command line. Every standard-cell Liberty and LEF must lie in -views (the
# restricted views of scripts/restrict_cells.py); only the macros' Liberty and the technology LEF come from
# elsewhere. Writes DIR/synth.v, DIR/synth_cells.txt (cell report), DIR/synth_results.txt,
# DIR/synth_paths.txt, DIR/synth_estimate.txt and DIR/synth_registers.tsv; with -stages, the inner stages
# and hints.lec in D for eqcheck.

set required {-top -out -views -libs -tech_lef -lefs -sdc -files}
array set opt {
    -inc {} -macro_libs {} -blackbox {} -dont_use {} -sdc_dir {} -rc {} -clock_gate {}
    -tie_high {TIEHIx1_ASAP7_75t_R H} -tie_low {TIELOx1_ASAP7_75t_R L} -threads 1 -effort {} -figures {}
    -stages {} -gating_except {}
}
if {[llength $argv] % 2} { error "synth.tcl: options come in pairs: $argv" }
foreach {key value} $argv {
    if {![info exists opt($key)] && $key ni $required} { error "synth.tcl: unknown option $key" }
    set opt($key) $value
}
foreach key $required {
    if {![info exists opt($key)] || $opt($key) eq ""} { error "synth.tcl: $key is required" }
}

# Only the restricted views: refuse a standard-cell view from anywhere else.
set views [file normalize $opt(-views)]
foreach f [concat $opt(-libs) $opt(-lefs)] {
    if {[string first "$views/" [file normalize $f]] != 0} {
        error "synth.tcl: $f is not one of the restricted views in $views"
    }
}
file mkdir $opt(-out)
set_thread_count $opt(-threads)

# Libraries: the cells first (their ps and fF set the run's units), the macros last (theirs are in ns).
foreach f $opt(-libs) { read_liberty $f }
foreach f $opt(-macro_libs) { read_liberty $f }
read_lef $opt(-tech_lef)
foreach f $opt(-lefs) { read_lef $f }
if {$opt(-rc) ne ""} { flow_source $opt(-rc) }
# Figures of the layout estimate; leak_price weighs the leakier Vt twins and so steers the SLVT share.
if {[llength $opt(-figures)]} { set_layout_estimate -figures $opt(-figures) }

# Cells that synthesis must not pick, on top of what the views already leave out: flops without a scan
# twin, the scan flops themselves (scan is inserted in layout) and so on; tools.mk gives the list.
if {[llength $opt(-dont_use)]} { set_dont_use $opt(-dont_use) }
set_tie_cells -high $opt(-tie_high) -low $opt(-tie_low)

# Registers as sign-off's rtl check needs them: every register of the RTL keeps its name and its polarity,
# constant and equal ones included.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates: the RTL's own (rsv_clock_gate) stay; enables are inferred as gates on the named cell.
# Registers named by -gating_except keep their enable multiplexer: their enable comes late from a port.
if {$opt(-clock_gate) ne ""} {
    set gating [list -cells $opt(-clock_gate)]
    if {[llength $opt(-gating_except)]} { lappend gating -except $opt(-gating_except) }
    set_clock_gating {*}$gating
}

set rtl [list -top $opt(-top)]
foreach d $opt(-inc) { lappend rtl -include $d }
foreach m $opt(-blackbox) { lappend rtl -blackbox $m }
read_rtl {*}$rtl {*}$opt(-files)

if {$opt(-sdc_dir) ne ""} {
    read_sdc -read_dir $opt(-sdc_dir) $opt(-sdc)
} else {
    read_sdc $opt(-sdc)
}

# Instantiated clock gates stay, also one whose enable is constant.
set icgs [get_cells -hierarchical -quiet -filter {ref_name =~ ICG*}]
if {[llength $icgs]} {
    set_dont_touch $icgs
    puts "synth.tcl: [llength $icgs] instantiated clock gate(s) kept"
}

# Stages and hints guide the equivalence check and leave the netlist as it is. The folder is emptied
# first, so that no stage of an earlier run is left beside the new ladder.
set build {}
if {$opt(-effort) ne ""} { lappend build -effort $opt(-effort) }
if {$opt(-stages) ne ""} {
    file delete -force $opt(-stages)
    lappend build -stages $opt(-stages)
}
synthesize {*}$build
if {$opt(-stages) ne ""} { write_hints $opt(-stages) }

write_netlist $opt(-out)/synth.v
report_cell_usage > $opt(-out)/synth_cells.txt
report_results > $opt(-out)/synth_results.txt
report_estimate > $opt(-out)/synth_estimate.txt
report_checks -path_count 20 > $opt(-out)/synth_paths.txt
write_register_record $opt(-out)/synth_registers.tsv
report_results
puts "synth.tcl: worst setup slack [worst_slack -max] (library time unit)"
