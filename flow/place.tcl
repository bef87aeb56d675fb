set report [file join $::env(REPORTS_DIR) 3_place_timing.rpt]

# slow corner, with the SDC's derates and uncertainty and wires from placement
estimate_parasitics -placement

set channel [open $report w]
puts $channel [format "setup worst slack %.1f ps" [worst_slack -max]]
puts $channel [format "setup total negative slack %.1f ps" [total_negative_slack -max]]
puts $channel [format "hold worst slack %.1f ps, ideal clocks" [worst_slack -min]]
foreach group [sta::path_group_names] {
  set paths [find_timing_paths -path_group $group -path_delay max -group_path_count 1]
  if {[llength $paths] > 0} {
    puts $channel [format "  %-12s %8.1f ps" $group [get_property [lindex $paths 0] slack]]
  }
}
close $channel
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $report

# constraint gaps and unconnected supply stop the flow here
with_output_to_variable setup_text { check_setup -verbose }
set channel [open $report a]
puts $channel $setup_text
close $channel
if {[regexp -line {^Warning: There (is|are) } $setup_text]} {
  utl::error FLW 930 "check_setup found gaps in the constraints, listed in $report"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_def $::env(PLACED_DEF)
