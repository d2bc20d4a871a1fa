# The COUNT worst setup and hold paths through each named port, rising and falling apart, each group under
# a header line 'PORT NAME max|min rise|fall', written to REPORT
proc report_port_paths {names report count} {
  file delete $report
  foreach name $names {
    set port [get_ports $name]
    set side [expr {[get_property $port direction] eq "input" ? "from" : "to"}]
    foreach delay {max min} {
      foreach transition {rise fall} {
        with_output_to_variable text {
          report_checks -${transition}_$side $port -path_delay $delay -group_path_count $count \
            -endpoint_path_count $count -unique_paths_to_endpoint -format full_clock_expanded -fields {slew} -digits 3
        }
        set channel [open $report a]
        puts $channel "PORT $name $delay $transition"
        puts $channel $text
        close $channel
      }
    }
  }
}
