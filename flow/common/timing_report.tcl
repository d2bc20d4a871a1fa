# Timing of a stage: setup at the slow corner, hold at the fast one, and the worst setup paths with
# their start, end, logic depth and cells, so that a miss can be traced back to the RTL.
# Writes PREFIX_timing.txt, PREFIX_paths.txt and PREFIX_checks.txt.
proc report_stage_timing {prefix setup_target {path_count 30}} {
  set time_unit [sta::unit_scale_abbreviation time]
  set summary [open ${prefix}_timing.txt w]
  foreach {corner check} {slow max fast min slow min fast max} {
    set worst [worst_slack -$check -corner $corner]
    set total [total_negative_slack -$check -corner $corner]
    set kind [expr {$check eq "max" ? "setup" : "hold"}]
    puts $summary [format "%-6s %-5s worst %8.1f  total %10.1f  (%ss)" $corner $kind $worst $total $time_unit]
    if {$corner eq "slow" && $check eq "max"} {
      set setup_worst $worst
    }
  }
  set verdict [expr {$setup_worst >= $setup_target ? "met" : "missed"}]
  puts $summary [format "slow setup target %.1f: %s" $setup_target $verdict]
  close $summary

  set table [open ${prefix}_paths.txt w]
  puts $table "slack\tdepth\tstart\tend\tcells"
  foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count $path_count \
                      -unique_paths_to_endpoint -sort_by_slack] {
    set start [$path_end startpoint]
    set pins [lreverse [[$path_end path] pins]]
    set first [lsearch -exact $pins $start]
    set cells {}
    set depth 0
    foreach pin [lrange $pins [expr {$first + 1}] end] {
      if {[get_property $pin direction] eq "output"} {
        incr depth
        dict incr cells [regsub {_ASAP7_75t_\w+$} [get_property [$pin instance] ref_name] {}]
      }
    }
    set cells [lsort -stride 2 -index 1 -integer -decreasing $cells]
    set cell_text [join [lmap {name count} [lrange $cells 0 9] {format "%s %d" $name $count}] ", "]
    puts $table [format "%.1f\t%d\t%s\t%s\t%s" [sta::time_sta_ui [$path_end slack]] $depth \
      [get_full_name $start] [get_full_name [lindex $pins end]] $cell_text]
  }
  close $table

  set checks [open ${prefix}_checks.txt w]
  with_output_to_variable text {
    report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout}
    report_checks -path_delay min -corner fast -group_path_count 5
  }
  puts $checks $text
  close $checks

  puts [format "timing: slow setup worst %.1f %ss, target %.1f: %s" $setup_worst $time_unit $setup_target $verdict]
}
